// TCP connection tracker

module nat_tcp_tracker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       time_now,

  input  logic              rec_valid,
  input  logic              rec_hit,
  input  logic [8:0]        rec_conn,
  input  logic              rec_dir,
  input  logic [511:0]      rec_data,

  input  logic              pkt_tunnel,
  input  logic [7:0]        pkt_outer_proto,
  input  logic [7:0]        pkt_inner_proto,
  input  logic [31:0]       pkt_seq,
  input  logic [31:0]       pkt_ack,
  input  logic [15:0]       pkt_window,
  input  logic              pkt_fin,
  input  logic              pkt_syn,
  input  logic              pkt_rst,
  input  logic              pkt_ack_flag,
  input  logic [3:0]        pkt_wscale,
  input  logic              pkt_wscale_present,
  input  logic [15:0]       pkt_length,

  input  logic [2:0]        store_stays,
  input  logic [2:0][8:0]   store_conn,
  input  logic [2:0][255:0] store_data,
  input  logic              seed_valid,
  input  logic [8:0]        seed_conn,
  input  logic [255:0]      seed_data,

  output logic              result_valid,
  output logic [8:0]        result_conn,
  output logic [255:0]      result_data,

  output logic              out_valid,
  output logic [1:0]        out_verdict,
  output logic [8:0]        out_conn,
  output logic              out_tcp,
  output logic              out_udp,
  output logic              out_tunnel,
  output logic [31:0]       out_src,
  output logic [31:0]       out_dst,
  output logic [15:0]       out_sport,
  output logic [15:0]       out_dport,
  output logic [31:0]       out_seq,
  output logic [31:0]       out_ack,

  output logic              drop_window_inc,
  output logic              drop_state_inc
);

  localparam logic [1:0] VERDICT_FORWARD     = 2'd0;
  localparam logic [1:0] VERDICT_MISS        = 2'd1;
  localparam logic [1:0] VERDICT_DROP_WINDOW = 2'd2;
  localparam logic [1:0] VERDICT_DROP_STATE  = 2'd3;

  localparam logic [3:0] STATE_NONE     = 4'd0;
  localparam logic [3:0] STATE_SYN_SENT = 4'd1;
  localparam logic [3:0] STATE_SYN_RECV = 4'd2;
  localparam logic [3:0] STATE_ESTAB    = 4'd3;
  localparam logic [3:0] STATE_FIN_WAIT = 4'd4;
  localparam logic [3:0] STATE_CLOSE_WT = 4'd5;
  localparam logic [3:0] STATE_LAST_ACK = 4'd6;
  localparam logic [3:0] STATE_TIME_WT  = 4'd7;
  localparam logic [3:0] STATE_CLOSE    = 4'd8;

  localparam logic [2:0] EVENT_SYN    = 3'd0;
  localparam logic [2:0] EVENT_SYNACK = 3'd1;
  localparam logic [2:0] EVENT_FIN    = 3'd2;
  localparam logic [2:0] EVENT_ACK    = 3'd3;
  localparam logic [2:0] EVENT_RST    = 3'd4;
  localparam logic [2:0] EVENT_NONE   = 3'd5;

  localparam logic [1:0] MOVE   = 2'd0;
  localparam logic [1:0] IGNORE = 2'd1;
  localparam logic [1:0] REOPEN = 2'd2;
  localparam logic [1:0] REJECT = 2'd3;

  localparam logic [31:0] MIN_ACK_WINDOW = 32'd66000;

  typedef struct packed {
    logic        scale_known;
    logic [3:0]  scale;
    logic [31:0] max_win;
    logic [31:0] max_end;
    logic [31:0] end_seq;
  } direction_t;

  // Columns 2 and 3 of the record
  typedef struct packed {
    logic [26:0] reserved1;
    direction_t  dir1;
    logic [6:0]  reserved0;
    direction_t  dir0;
    logic [15:0] last_seen;
    logic [3:0]  state;
  } track_t;

  // Swap the directions so that dir0 is the sender
  function automatic track_t sender_first(input track_t track, input logic dir);
    track_t swapped;
    swapped = track;
    if (dir) begin
      swapped.dir0 = track.dir1;
      swapped.dir1 = track.dir0;
    end
    return swapped;
  endfunction

  // Look up the state table
  function automatic logic [5:0] state_step(input logic dir, input logic [2:0] event_code, input logic [3:0] state);
    logic [3:0] column;
    logic [5:0] step;
    column = (state > STATE_CLOSE) ? STATE_NONE : state;
    step   = {REJECT, STATE_NONE};
    case (event_code)
      EVENT_SYN: begin
        if (!dir) begin
          case (column)
            STATE_NONE, STATE_SYN_SENT: step = {MOVE, STATE_SYN_SENT};
            STATE_TIME_WT: step = {REJECT, STATE_NONE};
            STATE_CLOSE: step = {REOPEN, STATE_SYN_SENT};
            default: step = {IGNORE, STATE_NONE};
          endcase
        end
      end
      EVENT_SYNACK: begin
        if (!dir) begin
          if (column == STATE_SYN_RECV) begin
            step = {MOVE, STATE_SYN_RECV};
          end
        end else begin
          case (column)
            STATE_NONE: step = {REJECT, STATE_NONE};
            STATE_SYN_SENT: step = {MOVE, STATE_SYN_RECV};
            default: step = {IGNORE, STATE_NONE};
          endcase
        end
      end
      EVENT_FIN: begin
        case (column)
          STATE_SYN_RECV, STATE_ESTAB: step = {MOVE, STATE_FIN_WAIT};
          STATE_FIN_WAIT, STATE_CLOSE_WT, STATE_LAST_ACK: step = {MOVE, STATE_LAST_ACK};
          STATE_TIME_WT: step = {MOVE, STATE_TIME_WT};
          STATE_CLOSE: step = {MOVE, STATE_CLOSE};
          default: step = {REJECT, STATE_NONE};
        endcase
      end
      EVENT_ACK: begin
        case (column)
          STATE_NONE: step = dir ? {REJECT, STATE_NONE} : {MOVE, STATE_ESTAB};
          STATE_SYN_SENT: step = dir ? {IGNORE, STATE_NONE} : {REJECT, STATE_NONE};
          STATE_SYN_RECV: step = dir ? {MOVE, STATE_SYN_RECV} : {MOVE, STATE_ESTAB};
          STATE_ESTAB: step = {MOVE, STATE_ESTAB};
          STATE_FIN_WAIT, STATE_CLOSE_WT: step = {MOVE, STATE_CLOSE_WT};
          STATE_LAST_ACK, STATE_TIME_WT: step = {MOVE, STATE_TIME_WT};
          default: step = {MOVE, STATE_CLOSE};
        endcase
      end
      EVENT_RST: begin
        if (column != STATE_NONE) begin
          step = {MOVE, STATE_CLOSE};
        end
      end
      default: step = {REJECT, STATE_NONE};
    endcase
    return step;
  endfunction

  // Adjust stage (cycle 7)
  logic [7:0]   protocol;
  logic         is_tcp;
  logic         is_udp;
  logic [2:0]   event_code;
  logic         syn_event;
  logic [127:0] own_translation;
  logic [31:0]  peer_delta;
  logic [31:0]  segment_end;
  logic [31:0]  ack_original;
  logic         newest_match;
  logic [2:0]   older_match;
  logic         seed_match;
  track_t       older;

  assign protocol = pkt_tunnel ? pkt_inner_proto : pkt_outer_proto;
  assign is_tcp   = protocol == 8'd6;
  assign is_udp   = protocol == 8'd17;

  // Classify the flags
  always_comb begin
    if (pkt_rst) begin
      event_code = EVENT_RST;
    end else if (pkt_syn && pkt_ack_flag) begin
      event_code = EVENT_SYNACK;
    end else if (pkt_syn) begin
      event_code = EVENT_SYN;
    end else if (pkt_fin) begin
      event_code = EVENT_FIN;
    end else if (pkt_ack_flag) begin
      event_code = EVENT_ACK;
    end else begin
      event_code = EVENT_NONE;
    end
  end

  assign syn_event = pkt_syn & ~pkt_rst;

  // Pick the translation of the packet direction
  assign own_translation = rec_dir ? rec_data[255:128] : rec_data[127:0];
  assign peer_delta      = rec_dir ? rec_data[127:96] : rec_data[255:224];

  assign segment_end  = pkt_seq + 32'(pkt_length) + 32'(pkt_syn) + 32'(pkt_fin);
  assign ack_original = pkt_ack - peer_delta;

  // Forecast the store as T1 will see it. Only a result that enters the store at
  // this edge is left to the T1 mux, so the loop stays one 2:1 mux deep.
  logic         t2_valid;
  logic         t2_hit;
  logic [8:0]   t2_conn;

  assign newest_match   = t2_hit & (t2_conn == rec_conn);
  assign older_match[0] = store_stays[0] & (store_conn[0] == rec_conn);
  assign older_match[1] = store_stays[1] & (store_conn[1] == rec_conn);
  assign older_match[2] = store_stays[2] & ~t2_hit & (store_conn[2] == rec_conn);
  assign seed_match     = seed_valid & (seed_conn == rec_conn);

  always_comb begin
    if (older_match[0]) begin
      older = store_data[0];
    end else if (older_match[1]) begin
      older = store_data[1];
    end else if (older_match[2]) begin
      older = store_data[2];
    end else if (seed_match) begin
      older = seed_data;
    end else begin
      older = rec_data[511:256];
    end
  end

  // Register the adjust stage
  logic         t1_valid;
  logic         t1_hit;
  logic [8:0]   t1_conn;
  logic         t1_dir;
  logic         t1_tcp;
  logic         t1_udp;
  logic         t1_tunnel;
  logic [2:0]   t1_event;
  logic         t1_syn_event;
  logic         t1_ack_flag;
  logic [3:0]   t1_wscale;
  logic         t1_wscale_present;
  logic [15:0]  t1_window;
  logic [31:0]  t1_seq;
  logic [31:0]  t1_end;
  logic [31:0]  t1_ack_original;
  logic         t1_newest;
  track_t       t1_older;
  logic [31:0]  t1_new_src;
  logic [31:0]  t1_new_dst;
  logic [15:0]  t1_new_sport;
  logic [15:0]  t1_new_dport;
  logic [31:0]  t1_new_seq;
  logic [31:0]  t1_new_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_hit   <= 1'b0;
    end else begin
      t1_valid <= rec_valid;
      t1_hit   <= rec_hit;
    end
  end

  always_ff @(posedge clk) begin
    t1_conn           <= rec_conn;
    t1_dir            <= rec_dir;
    t1_tcp            <= is_tcp;
    t1_udp            <= is_udp;
    t1_tunnel         <= pkt_tunnel;
    t1_event          <= event_code;
    t1_syn_event      <= syn_event;
    t1_ack_flag       <= pkt_ack_flag;
    t1_wscale         <= pkt_wscale;
    t1_wscale_present <= pkt_wscale_present;
    t1_window         <= pkt_window;
    t1_seq            <= pkt_seq;
    t1_end            <= segment_end;
    t1_ack_original   <= ack_original;
    t1_newest         <= newest_match;
    t1_older          <= sender_first(older, rec_dir);
  end

  // Hold the rewrite fields until the output stage
  always_ff @(posedge clk) begin
    if (rec_hit) begin
      t1_new_src   <= own_translation[31:0];
      t1_new_dst   <= own_translation[63:32];
      t1_new_sport <= own_translation[79:64];
      t1_new_dport <= own_translation[95:80];
      t1_new_seq   <= pkt_seq + own_translation[127:96];
      t1_new_ack   <= pkt_ack_flag ? ack_original : pkt_ack;
    end
  end

  // T1 (cycle 8)
  track_t       newest;
  track_t       forwarded;
  direction_t   sender;
  logic [1:0]   action;
  logic [3:0]   next_state;
  logic         reopen;
  logic         sender_learned;
  logic         receiver_learned;
  logic [31:0]  ack_gap;
  logic         check_i;
  logic         check_ii;
  logic         check_iii;
  logic         check_iv;
  logic         in_window;
  logic         scaled;
  logic [31:0]  window;
  logic [31:0]  window1;
  track_t       base;

  assign newest    = sender_first(store_data[0], t1_dir);
  assign forwarded = t1_newest ? newest : t1_older;
  assign sender    = forwarded.dir0;

  assign {action, next_state} = state_step(t1_dir, t1_event, forwarded.state);
  assign reopen = action == REOPEN;

  // A reopen clears both directions, so no check applies
  assign sender_learned   = ~reopen & (sender.max_win != 32'd0);
  assign receiver_learned = ~reopen & (forwarded.dir1.max_win != 32'd0);

  // Compare sequence numbers as a subtract and sign bit
  assign check_i   = $signed(sender.max_end - t1_seq) >= 0;
  assign check_ii  = $signed(t1_end - sender.end_seq + forwarded.dir1.max_win) >= 0;
  assign check_iii = $signed(forwarded.dir1.end_seq - t1_ack_original) >= 0;

  // Form both sums of check IV and pick one afterwards, so that the maximum
  // with 66000 is not in series with the adder
  assign ack_gap  = t1_ack_original - forwarded.dir1.end_seq;
  assign check_iv = (sender.max_win > MIN_ACK_WINDOW) ? ($signed(ack_gap + sender.max_win) >= 0)
                                                      : ($signed(ack_gap + MIN_ACK_WINDOW) >= 0);

  assign in_window = (~sender_learned | (check_i & check_ii))
                   & (~(receiver_learned & t1_ack_flag) | (check_iii & check_iv));

  // Scale the window
  assign scaled  = ~t1_syn_event & sender.scale_known & forwarded.dir1.scale_known;
  assign window  = scaled ? (32'(t1_window) << sender.scale) : 32'(t1_window);
  assign window1 = (window == 32'd0) ? 32'd1 : window;

  always_comb begin
    base = forwarded;
    if (reopen) begin
      base.dir0 = '0;
      base.dir1 = '0;
    end
  end

  // Register T1
  logic         t2_tcp;
  logic         t2_udp;
  logic         t2_tunnel;
  logic         t2_dir;
  logic [1:0]   t2_action;
  logic [3:0]   t2_next_state;
  logic         t2_in_window;
  logic         t2_sender_learned;
  logic         t2_end_advances;
  logic         t2_ack_flag;
  logic         t2_syn_event;
  logic [3:0]   t2_wscale;
  logic         t2_wscale_present;
  logic [31:0]  t2_end;
  logic [31:0]  t2_window;
  logic [31:0]  t2_window1;
  logic [31:0]  t2_ack_original;
  track_t       t2_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_hit   <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t2_hit   <= t1_hit;
    end
  end

  always_ff @(posedge clk) begin
    t2_conn           <= t1_conn;
    t2_dir            <= t1_dir;
    t2_tcp            <= t1_tcp;
    t2_udp            <= t1_udp;
    t2_tunnel         <= t1_tunnel;
    t2_action         <= action;
    t2_next_state     <= next_state;
    t2_in_window      <= in_window;
    t2_sender_learned <= sender_learned;
    t2_end_advances   <= $signed(t1_end - sender.end_seq) >= 0;
    t2_ack_flag       <= t1_ack_flag;
    t2_syn_event      <= t1_syn_event;
    t2_wscale         <= t1_wscale;
    t2_wscale_present <= t1_wscale_present;
    t2_end            <= t1_end;
    t2_window         <= window;
    t2_window1        <= window1;
    t2_ack_original   <= t1_ack_original;
    t2_base           <= base;
  end

  // T2 (cycle 9)
  logic [31:0]  end_window;
  logic [31:0]  ack_window;
  logic         window_grows;
  logic         max_end_grows;
  logic [15:0]  arrival_time;
  logic [8:0][15:0] time_history;
  direction_t   sender_next;
  direction_t   receiver_next;
  logic         forward_tcp;
  track_t       tracked;
  track_t       stamped;
  track_t       result_sender_first;
  logic [1:0]   verdict;

  // Delay TIME so that a packet is stamped with its value at beat 0
  always_ff @(posedge clk) begin
    time_history <= {time_history[7:0], time_now};
  end

  assign arrival_time = time_history[8];

  // The window adds wait for T2 to keep the scale shift short in T1
  assign end_window    = t2_end + t2_window1;
  assign ack_window    = t2_ack_original + t2_window1;
  assign window_grows  = t2_window > t2_base.dir0.max_win;
  assign max_end_grows = $signed(t2_ack_original + t2_window1 - t2_base.dir1.max_end) >= 0;

  // Learn and advance the sender
  always_comb begin
    sender_next = t2_base.dir0;
    if (!t2_sender_learned) begin
      sender_next.end_seq = t2_end;
      sender_next.max_win = t2_window1;
      sender_next.max_end = t2_syn_event ? t2_end : end_window;
      if (t2_syn_event && t2_wscale_present) begin
        sender_next.scale       = (t2_wscale > 4'd14) ? 4'd14 : t2_wscale;
        sender_next.scale_known = 1'b1;
      end
    end else begin
      if (t2_end_advances) begin
        sender_next.end_seq = t2_end;
      end
      if (window_grows) begin
        sender_next.max_win = t2_window;
      end
    end
  end

  // Advance the receiver
  always_comb begin
    receiver_next = t2_base.dir1;
    if (t2_ack_flag && max_end_grows) begin
      receiver_next.max_end = ack_window;
    end
  end

  always_comb begin
    tracked           = t2_base;
    tracked.dir0      = sender_next;
    tracked.dir1      = receiver_next;
    tracked.last_seen = arrival_time;
    if (t2_action != IGNORE) begin
      tracked.state = t2_next_state;
    end
  end

  always_comb begin
    stamped           = t2_base;
    stamped.last_seen = arrival_time;
  end

  assign forward_tcp = t2_tcp & (t2_action != REJECT) & t2_in_window;

  always_comb begin
    if (!t2_tcp) begin
      result_sender_first = stamped;
    end else if (forward_tcp) begin
      result_sender_first = tracked;
    end else begin
      result_sender_first = t2_base;
    end
  end

  assign result_valid = t2_hit;
  assign result_conn  = t2_conn;
  assign result_data  = sender_first(result_sender_first, t2_dir);

  // Decide the verdict
  always_comb begin
    if (!t2_hit) begin
      verdict = VERDICT_MISS;
    end else if (!t2_tcp) begin
      verdict = VERDICT_FORWARD;
    end else if (t2_action == REJECT) begin
      verdict = VERDICT_DROP_STATE;
    end else if (!t2_in_window) begin
      verdict = VERDICT_DROP_WINDOW;
    end else begin
      verdict = VERDICT_FORWARD;
    end
  end

  // Register the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      drop_window_inc <= 1'b0;
      drop_state_inc  <= 1'b0;
    end else begin
      out_valid       <= t2_valid;
      drop_window_inc <= t2_hit & (verdict == VERDICT_DROP_WINDOW);
      drop_state_inc  <= t2_hit & (verdict == VERDICT_DROP_STATE);
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      out_verdict <= verdict;
      out_conn    <= t2_hit ? t2_conn : 9'd0;
      out_tcp     <= t2_tcp;
      out_udp     <= t2_udp;
      out_tunnel  <= t2_tunnel;
      out_src     <= t1_new_src;
      out_dst     <= t1_new_dst;
      out_sport   <= t1_new_sport;
      out_dport   <= t1_new_dport;
      out_seq     <= t1_new_seq;
      out_ack     <= t1_new_ack;
    end
  end

endmodule

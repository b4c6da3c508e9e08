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

  // Candidate fields read by the checks
  typedef struct packed {
    logic        sender_known;
    logic [3:0]  sender_scale;
    logic        receiver_known;
    logic [31:0] sender_max_win;
    logic [31:0] sender_max_end;
    logic [31:0] sender_end;
    logic [31:0] receiver_max_win;
    logic [31:0] receiver_max_end;
    logic [31:0] receiver_end;
  } view_t;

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

  // Gather the checked fields
  function automatic view_t view_of(input direction_t sender, input logic receiver_known,
                                    input logic [31:0] receiver_max_win, input logic [31:0] receiver_max_end,
                                    input logic [31:0] receiver_end);
    view_t view;
    view.sender_known     = sender.scale_known;
    view.sender_scale     = sender.scale;
    view.receiver_known   = receiver_known;
    view.sender_max_win   = sender.max_win;
    view.sender_max_end   = sender.max_end;
    view.sender_end       = sender.end_seq;
    view.receiver_max_win = receiver_max_win;
    view.receiver_max_end = receiver_max_end;
    view.receiver_end     = receiver_end;
    return view;
  endfunction

  // Test a - b + c >= 0, signed
  // The carry-save stage is written out because synthesis chains two carry
  // paths for a three-operand sum.
  function automatic logic sum_not_negative(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum   = a ^ ~b ^ c;
    carry = (a[30:0] & ~b[30:0]) | (a[30:0] & c[30:0]) | (~b[30:0] & c[30:0]);
    return $signed(sum + {carry, 1'b1}) >= 0;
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

  // Forecast the store as T1 will see it
  // A result that enters the store at this edge is left to T1, which checks
  // it beside the older entry.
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
  // Keep the event and action codes as written. Recoded to one-hot by synthesis, they
  // no longer match the RTL register by register, and the respin patches their decode.
  (* fsm_encoding = "none" *)
  logic [2:0]   t1_event;
  logic         t1_syn_event;
  logic         t1_ack_flag;
  logic [3:0]   t1_wscale;
  logic         t1_wscale_present;
  logic [15:0]  t1_window;
  logic         t1_window_zero;
  logic [31:0]  t1_seq;
  logic [31:0]  t1_end;
  logic [31:0]  t1_ack_original;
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
    t1_window_zero    <= pkt_window == 16'd0;
    t1_seq            <= pkt_seq;
    t1_end            <= segment_end;
    t1_ack_original   <= ack_original;
    t1_older          <= sender_first(older, rec_dir);
  end

  // Copy the direction and the newest-match flag
  // One flop per group of loads keeps buffer trees away from the swap in
  // front of the checks and from the late selects. The keep attribute stops
  // synthesis from merging the copies.
  localparam int VIEW_SLICE    = 8;
  localparam int DIR_COPIES    = ($bits(view_t) + VIEW_SLICE - 1) / VIEW_SLICE;
  localparam int NEWEST_COPIES = 6;

  logic [DIR_COPIES-1:0]    t1_dir_copy;
  logic [NEWEST_COPIES-1:0] t1_newest_copy;

  for (genvar i = 0; i < DIR_COPIES; i++) begin : g_dir_copy
    (* keep *)
    always_ff @(posedge clk) begin
      t1_dir_copy[i] <= rec_dir;
    end
  end

  for (genvar i = 0; i < NEWEST_COPIES; i++) begin : g_newest_copy
    (* keep *)
    always_ff @(posedge clk) begin
      t1_newest_copy[i] <= newest_match;
    end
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
  track_t       latest;
  view_t        latest_as_dir0;
  view_t        latest_as_dir1;
  view_t [1:0]  view;
  logic [1:0][3:0]  checks;
  logic [1:0]       sender_nonzero;
  logic [1:0]       receiver_nonzero;
  logic [1:0]       end_advances;
  logic [1:0][31:0] receiver_gap;
  logic [1:0][31:0] scaled_window;
  logic [3:0]   state;
  logic [1:0]   action;
  logic [3:0]   next_state;
  track_t       base;

  assign latest = store_data[0];

  // Orient the result register for this packet
  assign latest_as_dir0 = view_of(latest.dir0, latest.dir1.scale_known, latest.dir1.max_win, latest.dir1.max_end,
                                  latest.dir1.end_seq);
  assign latest_as_dir1 = view_of(latest.dir1, latest.dir0.scale_known, latest.dir0.max_win, latest.dir0.max_end,
                                  latest.dir0.end_seq);

  for (genvar i = 0; i < $bits(view_t); i++) begin : g_orient
    assign view[1][i] = t1_dir_copy[i / VIEW_SLICE] ? latest_as_dir1[i] : latest_as_dir0[i];
  end

  assign view[0] = view_of(t1_older.dir0, t1_older.dir1.scale_known, t1_older.dir1.max_win, t1_older.dir1.max_end,
                           t1_older.dir1.end_seq);

  // Check both candidates
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic [3:0]  shift;

    // Compare sequence numbers as a subtract and sign bit
    assign checks[c][0] = $signed(view[c].sender_max_end - t1_seq) >= 0;
    assign checks[c][1] = sum_not_negative(t1_end, view[c].sender_end, view[c].receiver_max_win);
    assign checks[c][2] = $signed(view[c].receiver_end - t1_ack_original) >= 0;

    // Form both sums of check IV and pick one afterwards, so that the maximum
    // with 66000 is not in series with the adder
    assign checks[c][3] = (view[c].sender_max_win > MIN_ACK_WINDOW)
                        ? sum_not_negative(t1_ack_original, view[c].receiver_end, view[c].sender_max_win)
                        : sum_not_negative(t1_ack_original, view[c].receiver_end, MIN_ACK_WINDOW);

    assign sender_nonzero[c]   = view[c].sender_max_win != 32'd0;
    assign receiver_nonzero[c] = view[c].receiver_max_win != 32'd0;
    assign end_advances[c]     = $signed(t1_end - view[c].sender_end) >= 0;

    // Subtract the acknowledgement ahead of T2
    assign receiver_gap[c] = view[c].receiver_max_end - t1_ack_original;

    // Scale the window
    assign shift = (~t1_syn_event & view[c].sender_known & view[c].receiver_known) ? view[c].sender_scale : 4'd0;
    assign scaled_window[c] = 32'(t1_window) << shift;
  end

  // Select the youngest candidate
  // The window checks go to T2 for both candidates and are picked there.
  assign state = t1_newest_copy[0] ? latest.state : t1_older.state;
  assign base  = t1_newest_copy[5] ? sender_first(latest, t1_dir) : t1_older;

  assign {action, next_state} = state_step(t1_dir, t1_event, state);

  // Register T1
  logic         t2_tcp;
  logic         t2_udp;
  logic         t2_tunnel;
  logic         t2_dir;
  logic         t2_newest;
  (* fsm_encoding = "none" *)
  logic [1:0]   t2_action;
  logic [3:0]   t2_next_state;
  logic [1:0][3:0] t2_checks;
  logic         t2_sender_nonzero;
  logic         t2_receiver_nonzero;
  logic         t2_end_advances;
  logic         t2_ack_flag;
  logic         t2_syn_event;
  logic [3:0]   t2_wscale;
  logic         t2_wscale_present;
  logic [31:0]  t2_end;
  logic [31:0]  t2_window;
  logic         t2_window_zero;
  logic [31:0]  t2_ack_original;
  logic [31:0]  t2_receiver_gap;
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
    t2_conn             <= t1_conn;
    t2_dir              <= t1_dir;
    t2_tcp              <= t1_tcp;
    t2_udp              <= t1_udp;
    t2_tunnel           <= t1_tunnel;
    t2_newest           <= t1_newest_copy[0];
    t2_action           <= action;
    t2_next_state       <= next_state;
    t2_checks           <= checks;
    t2_sender_nonzero   <= t1_newest_copy[0] ? sender_nonzero[1] : sender_nonzero[0];
    t2_receiver_nonzero <= t1_newest_copy[0] ? receiver_nonzero[1] : receiver_nonzero[0];
    t2_end_advances     <= t1_newest_copy[0] ? end_advances[1] : end_advances[0];
    t2_ack_flag         <= t1_ack_flag;
    t2_syn_event        <= t1_syn_event;
    t2_wscale           <= t1_wscale;
    t2_wscale_present   <= t1_wscale_present;
    t2_end              <= t1_end;
    t2_window[15:0]     <= t1_newest_copy[1] ? scaled_window[1][15:0] : scaled_window[0][15:0];
    t2_window[31:16]    <= t1_newest_copy[2] ? scaled_window[1][31:16] : scaled_window[0][31:16];
    t2_window_zero      <= t1_window_zero;
    t2_ack_original     <= t1_ack_original;
    t2_receiver_gap[15:0]  <= t1_newest_copy[3] ? receiver_gap[1][15:0] : receiver_gap[0][15:0];
    t2_receiver_gap[31:16] <= t1_newest_copy[4] ? receiver_gap[1][31:16] : receiver_gap[0][31:16];
    t2_base             <= base;
  end

  // T2 (cycle 9)
  logic [3:0]   checks_taken;
  logic         reopen;
  logic         sender_learned;
  logic         receiver_learned;
  logic         in_window;
  logic         forward_tcp;
  logic [31:0]  window1;
  logic [31:0]  end_window;
  logic [31:0]  ack_window;
  logic         window_grows;
  logic         max_end_grows;
  logic         raise_window;
  logic         extend_sender;
  logic         extend_receiver;
  logic [15:0]  arrival_time;
  logic [8:0][15:0] time_history;
  track_t       kept;
  track_t       settled;
  track_t       result_track;
  logic [1:0]   verdict;

  // Delay TIME so that a packet is stamped with its value at beat 0
  always_ff @(posedge clk) begin
    time_history <= {time_history[7:0], time_now};
  end

  assign arrival_time = time_history[8];

  // Apply the checks of the youngest candidate
  assign checks_taken = t2_newest ? t2_checks[1] : t2_checks[0];
  assign reopen       = t2_action == REOPEN;

  // A reopen clears both directions, so no check applies
  assign sender_learned   = ~reopen & t2_sender_nonzero;
  assign receiver_learned = ~reopen & t2_receiver_nonzero;

  assign in_window = (~sender_learned | (checks_taken[0] & checks_taken[1]))
                   & (~(receiver_learned & t2_ack_flag) | (checks_taken[2] & checks_taken[3]));

  assign forward_tcp = t2_tcp & (t2_action != REJECT) & in_window;

  // Raise a zero window to 1
  // The scale shift never pushes a bit of the 16-bit window out of 32 bits,
  // so the scaled window is 0 exactly when the raw one is.
  assign window1 = {t2_window[31:1], t2_window[0] | t2_window_zero};

  assign end_window    = t2_end + window1;
  assign ack_window    = t2_ack_original + window1;
  assign window_grows  = t2_window > t2_base.dir0.max_win;
  assign max_end_grows = $signed(window1 - t2_receiver_gap) >= 0;

  // Clear both directions on a reopen
  // The comparisons above read the uncleared base. A reopen is a SYN without
  // ACK whose sender is not learned, so neither of them is used then.
  always_comb begin
    kept = t2_base;
    if (reopen) begin
      kept.dir0 = '0;
      kept.dir1 = '0;
    end
  end

  // Settle every field that waits for no adder or compare
  // A non-TCP record keeps its fields apart from the time, even when its
  // flags decode as a reopen.
  always_comb begin
    settled = t2_base;
    if (!t2_tcp) begin
      settled.last_seen = arrival_time;
    end else if (forward_tcp) begin
      settled           = kept;
      settled.last_seen = arrival_time;
      if (t2_action != IGNORE) begin
        settled.state = t2_next_state;
      end
      if (!sender_learned) begin
        settled.dir0.end_seq = t2_end;
        settled.dir0.max_win = window1;
        settled.dir0.max_end = t2_end;
        if (t2_syn_event && t2_wscale_present) begin
          settled.dir0.scale       = (t2_wscale > 4'd14) ? 4'd14 : t2_wscale;
          settled.dir0.scale_known = 1'b1;
        end
      end else if (t2_end_advances) begin
        settled.dir0.end_seq = t2_end;
      end
    end
  end

  // Learn and advance with the late fields last
  // Each late field is written after the swap into record order, so that
  // the compare or adder behind it sees only one mux before the store.
  assign raise_window    = forward_tcp & sender_learned & window_grows;
  assign extend_sender   = forward_tcp & ~sender_learned & ~t2_syn_event;
  assign extend_receiver = forward_tcp & t2_ack_flag & max_end_grows;

  always_comb begin
    result_track = sender_first(settled, t2_dir);
    if (raise_window) begin
      if (t2_dir) begin
        result_track.dir1.max_win = t2_window;
      end else begin
        result_track.dir0.max_win = t2_window;
      end
    end
    if (extend_sender) begin
      if (t2_dir) begin
        result_track.dir1.max_end = end_window;
      end else begin
        result_track.dir0.max_end = end_window;
      end
    end
    if (extend_receiver) begin
      if (t2_dir) begin
        result_track.dir0.max_end = ack_window;
      end else begin
        result_track.dir1.max_end = ack_window;
      end
    end
  end

  assign result_valid = t2_hit;
  assign result_conn  = t2_conn;
  assign result_data  = result_track;

  // Decide the verdict
  always_comb begin
    if (!t2_hit) begin
      verdict = VERDICT_MISS;
    end else if (!t2_tcp) begin
      verdict = VERDICT_FORWARD;
    end else if (t2_action == REJECT) begin
      verdict = VERDICT_DROP_STATE;
    end else if (!in_window) begin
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

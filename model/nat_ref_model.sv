// Autoharp-NAT reference model

package nat_ref_model_pkg;

  // NUM_WAYS of the design under test
  localparam int NUM_WAYS    = 4;
  localparam int MAX_VICTIMS = 8;

  localparam bit [1:0] FORWARD     = 2'd0;
  localparam bit [1:0] MISS        = 2'd1;
  localparam bit [1:0] DROP_WINDOW = 2'd2;
  localparam bit [1:0] DROP_STATE  = 2'd3;

  localparam bit [2:0] OP_INSERT       = 3'd1;
  localparam bit [2:0] OP_DELETE       = 3'd2;
  localparam bit [2:0] OP_RECORD_READ  = 3'd3;
  localparam bit [2:0] OP_RECORD_WRITE = 3'd4;

  localparam bit [3:0] RES_OK       = 4'd0;
  localparam bit [3:0] RES_EXISTS   = 4'd1;
  localparam bit [3:0] RES_FULL     = 4'd2;
  localparam bit [3:0] RES_NOTFOUND = 4'd3;
  localparam bit [3:0] RES_BUSY     = 4'd4;
  localparam bit [3:0] RES_BAD      = 4'd5;

  localparam bit [11:0] REG_CTRL        = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_TIME_DIV    = 12'h008;
  localparam bit [11:0] REG_TIME        = 12'h00C;
  localparam bit [11:0] REG_CMD         = 12'h010;
  localparam bit [11:0] REG_CMD_STATUS  = 12'h014;
  localparam bit [11:0] REG_CONN        = 12'h018;
  localparam bit [11:0] REG_KEY0_SRC    = 12'h020;
  localparam bit [11:0] REG_KEY1_SRC    = 12'h030;
  localparam bit [11:0] REG_REC0        = 12'h040;
  localparam bit [11:0] REG_DROP_WINDOW = 12'h080;
  localparam bit [11:0] REG_DROP_STATE  = 12'h084;

  localparam bit [3:0] ST_NONE = 4'd0, ST_SYN_SENT = 4'd1, ST_SYN_RECV = 4'd2, ST_ESTABLISHED = 4'd3,
                       ST_FIN_WAIT = 4'd4, ST_CLOSE_WAIT = 4'd5, ST_LAST_ACK = 4'd6,
                       ST_TIME_WAIT = 4'd7, ST_CLOSE = 4'd8;

  localparam bit [7:0] TCP_FIN = 8'h01, TCP_SYN = 8'h02, TCP_RST = 8'h04, TCP_PSH = 8'h08,
                       TCP_ACK = 8'h10;

  localparam int EV_SYN = 0, EV_SYNACK = 1, EV_FIN = 2, EV_ACK = 3, EV_RST = 4, EV_NONE = 5;

  // table actions beyond the state codes 0 to 8
  localparam int IG = 16, IV = 17, RO = 18;

  localparam int DIR0_TABLE [6][9] = '{
    '{ 1,  1, IG, IG, IG, IG, IG, IV, RO},
    '{IV, IV,  2, IV, IV, IV, IV, IV, IV},
    '{IV, IV,  4,  4,  6,  6,  6,  7,  8},
    '{ 3, IV,  3,  3,  5,  5,  7,  7,  8},
    '{IV,  8,  8,  8,  8,  8,  8,  8,  8},
    '{IV, IV, IV, IV, IV, IV, IV, IV, IV}};

  localparam int DIR1_TABLE [6][9] = '{
    '{IV, IV, IV, IV, IV, IV, IV, IV, IV},
    '{IV,  2, IG, IG, IG, IG, IG, IG, IG},
    '{IV, IV,  4,  4,  6,  6,  6,  7,  8},
    '{IV, IG,  2,  3,  5,  5,  7,  7,  8},
    '{IV,  8,  8,  8,  8,  8,  8,  8,  8},
    '{IV, IV, IV, IV, IV, IV, IV, IV, IV}};

  typedef struct packed {
    bit         valid;
    bit         tunnel;
    bit [103:0] key;
    bit [8:0]   conn;
    bit         dir;
  } entry_t;

  typedef struct packed {
    bit [3:0]        state;
    bit [15:0]       seen;
    bit [1:0][31:0]  seq_end;
    bit [1:0][31:0]  max_end;
    bit [1:0][31:0]  max_win;
    bit [1:0][3:0]   scale;
    bit [1:0]        known;
  } tracker_t;

  typedef struct {
    bit [1:0]   verdict;
    bit [8:0]   conn;
    bit         hit;
    bit [255:0] beat0;
    bit [255:0] beat1;
    bit [511:0] record;
  } outcome_t;

  typedef struct {
    bit [511:0] record;
    bit [15:0]  seen_high;
  } snapshot_t;

  // Commands whose effect on packets is free while they run
  typedef struct {
    bit [2:0]   op;
    bit [3:0]   result;
    bit [8:0]   conn;
    bit         tunnel [2];
    bit [103:0] key [2];
    entry_t     old_entry [2];
    bit         old_found [2];
    bit [255:0] old_columns;
    longint     start;
    longint     done;
  } window_t;

  // Header and checksum helpers

  function automatic bit [15:0] fold(input bit [63:0] sum);
    while (sum >> 16 != 0) sum = (sum & 64'hFFFF) + (sum >> 16);
    return sum[15:0];
  endfunction

  function automatic bit [15:0] csum_update(input bit [15:0] csum, input bit [15:0] old_words [$],
                                            input bit [15:0] new_words [$]);
    bit [63:0] sum = {48'd0, ~csum};
    foreach (old_words[i]) sum += {48'd0, ~old_words[i]};
    foreach (new_words[i]) sum += {48'd0, new_words[i]};
    return ~fold(sum);
  endfunction

  function automatic bit [8:0] rotl9(input bit [8:0] value, input int amount);
    bit [17:0] doubled = {value, value};
    if (amount == 0) return value;
    return doubled[17 - amount -: 9];
  endfunction

  function automatic bit [8:0] slot_hash(input int way, input bit tunnel, input bit [103:0] key);
    bit [107:0] vector = {3'b000, tunnel, key};
    bit [8:0] hash = '0;
    for (int i = 0; i < 12; i++) hash ^= rotl9(vector[9*i +: 9], (way * i + way) % 9);
    return hash;
  endfunction

  function automatic bit [103:0] header_key(input bit [255:0] beat0);
    if (beat0[208]) return {beat0[207:200], beat0[191:176], beat0[175:160], beat0[127:96], beat0[95:64]};
    return {beat0[199:192], beat0[159:144], beat0[143:128], beat0[63:32], beat0[31:0]};
  endfunction

  function automatic bit signed_le(input bit [31:0] a, input bit [31:0] b);
    bit [31:0] diff = b - a;
    return !diff[31];
  endfunction

  function automatic bit [31:0] record_delta(input bit [511:0] record, input bit dir);
    return dir ? record[255:224] : record[127:96];
  endfunction

  function automatic tracker_t unpack_tracker(input bit [511:0] record);
    tracker_t t;
    t.state      = record[259:256];
    t.seen       = record[275:260];
    t.seq_end[0] = record[307:276];
    t.max_end[0] = record[339:308];
    t.max_win[0] = record[371:340];
    t.scale[0]   = record[375:372];
    t.known[0]   = record[376];
    t.seq_end[1] = record[415:384];
    t.max_end[1] = record[447:416];
    t.max_win[1] = record[479:448];
    t.scale[1]   = record[483:480];
    t.known[1]   = record[484];
    return t;
  endfunction

  function automatic bit [511:0] pack_tracker(input bit [511:0] record, input tracker_t t);
    record[259:256] = t.state;
    record[275:260] = t.seen;
    record[307:276] = t.seq_end[0];
    record[339:308] = t.max_end[0];
    record[371:340] = t.max_win[0];
    record[375:372] = t.scale[0];
    record[376]     = t.known[0];
    record[415:384] = t.seq_end[1];
    record[447:416] = t.max_end[1];
    record[479:448] = t.max_win[1];
    record[483:480] = t.scale[1];
    record[484]     = t.known[1];
    return record;
  endfunction

  // TCP state and window check

  function automatic bit [1:0] track(inout tracker_t t, input bit dir, input bit [255:0] beat1,
                                     input bit [31:0] delta_receiver, input bit [15:0] now);
    tracker_t next = t;
    bit [31:0] seq = beat1[31:0];
    bit [31:0] ack = beat1[63:32];
    bit [15:0] window = beat1[79:64];
    bit [7:0]  flags = beat1[87:80];
    bit [3:0]  option_shift = beat1[91:88];
    bit        option = beat1[92];
    bit [15:0] length = beat1[111:96];
    bit fin = flags[0], syn = flags[1], rst = flags[2], ack_flag = flags[4];
    int event_code, state, action;
    bit s, r, syn_like, sender_learned, receiver_learned, in_window;
    bit [31:0] seg_end, ack_orig, win, win1, max_ack, limit;

    if (rst)                  event_code = EV_RST;
    else if (syn && ack_flag) event_code = EV_SYNACK;
    else if (syn)             event_code = EV_SYN;
    else if (fin)             event_code = EV_FIN;
    else if (ack_flag)        event_code = EV_ACK;
    else                      event_code = EV_NONE;
    syn_like = (event_code == EV_SYN) || (event_code == EV_SYNACK);

    state = (t.state > 8) ? 0 : int'(t.state);
    action = dir ? DIR1_TABLE[event_code][state] : DIR0_TABLE[event_code][state];
    if (action == IV) return DROP_STATE;

    // reopen clears both directions before the window step
    if (action == RO) begin
      next.state   = ST_SYN_SENT;
      next.seq_end = '0;
      next.max_end = '0;
      next.max_win = '0;
      next.scale   = '0;
      next.known   = '0;
    end

    s = dir;
    r = !dir;
    seg_end  = seq + 32'(length) + 32'(syn) + 32'(fin);
    ack_orig = ack - delta_receiver;
    sender_learned   = next.max_win[s] != 0;
    receiver_learned = next.max_win[r] != 0;

    if (syn_like || !(next.known[0] && next.known[1])) win = {16'd0, window};
    else win = {16'd0, window} << next.scale[s];
    win1 = (win == 0) ? 32'd1 : win;

    max_ack = (next.max_win[s] > 32'd66000) ? next.max_win[s] : 32'd66000;

    if (!sender_learned) begin
      next.seq_end[s] = seg_end;
      next.max_win[s] = win1;
      next.max_end[s] = syn_like ? seg_end : seg_end + win1;
      if (syn_like && option) begin
        next.scale[s] = (option_shift > 14) ? 4'd14 : option_shift;
        next.known[s] = 1'b1;
      end
    end

    in_window = 1'b1;
    if (sender_learned) begin
      if (!signed_le(seq, next.max_end[s])) in_window = 1'b0;
      if (!signed_le(next.seq_end[s] - next.max_win[r], seg_end)) in_window = 1'b0;
    end
    if (receiver_learned && ack_flag) begin
      if (!signed_le(ack_orig, next.seq_end[r])) in_window = 1'b0;
      if (!signed_le(next.seq_end[r] - max_ack, ack_orig)) in_window = 1'b0;
    end
    if (!in_window) return DROP_WINDOW;

    if (action <= 8) next.state = 4'(action);
    if (win > next.max_win[s]) next.max_win[s] = win;
    if (signed_le(next.seq_end[s], seg_end)) next.seq_end[s] = seg_end;
    if (ack_flag) begin
      limit = ack_orig + win1;
      if (signed_le(next.max_end[r], limit)) next.max_end[r] = limit;
    end
    next.seen = now;
    t = next;
    return FORWARD;
  endfunction

  // Rewrite of a FORWARD packet

  function automatic void rewrite(inout bit [255:0] beat0, inout bit [255:0] beat1, input bit dir,
                                  input bit [511:0] record);
    bit tunnel = beat0[208];
    int base = dir ? 128 : 0;
    int other = dir ? 0 : 128;
    bit [7:0] proto = tunnel ? beat0[207:200] : beat0[199:192];
    bit [31:0] old_src = tunnel ? beat0[95:64] : beat0[31:0];
    bit [31:0] old_dst = tunnel ? beat0[127:96] : beat0[63:32];
    bit [15:0] old_sport = tunnel ? beat0[175:160] : beat0[143:128];
    bit [15:0] old_dport = tunnel ? beat0[191:176] : beat0[159:144];
    bit [31:0] new_src = record[base +: 32];
    bit [31:0] new_dst = record[base + 32 +: 32];
    bit [15:0] new_sport = record[base + 64 +: 16];
    bit [15:0] new_dport = record[base + 80 +: 16];
    bit [31:0] delta_own = record[base + 96 +: 32];
    bit [31:0] delta_other = record[other + 96 +: 32];
    bit [15:0] ip_csum = tunnel ? beat0[255:240] : beat0[239:224];
    bit [15:0] l4_csum = beat1[127:112];
    bit [31:0] old_seq = beat1[31:0], old_ack = beat1[63:32];
    bit [31:0] new_seq, new_ack;
    bit tcp = proto == 8'd6, udp = proto == 8'd17;
    bit [15:0] old_words [$], new_words [$];

    old_words = {old_src[31:16], old_src[15:0], old_dst[31:16], old_dst[15:0]};
    new_words = {new_src[31:16], new_src[15:0], new_dst[31:16], new_dst[15:0]};
    ip_csum = csum_update(ip_csum, old_words, new_words);

    if (!(tcp || udp)) begin
      new_sport = old_sport;
      new_dport = old_dport;
    end
    old_words.push_back(old_sport);
    old_words.push_back(old_dport);
    new_words.push_back(new_sport);
    new_words.push_back(new_dport);

    new_seq = old_seq;
    new_ack = old_ack;
    if (tcp) begin
      new_seq = old_seq + delta_own;
      if (beat1[84]) new_ack = old_ack - delta_other;
      old_words = {old_words, old_seq[31:16], old_seq[15:0], old_ack[31:16], old_ack[15:0]};
      new_words = {new_words, new_seq[31:16], new_seq[15:0], new_ack[31:16], new_ack[15:0]};
      l4_csum = csum_update(l4_csum, old_words, new_words);
    end else if (udp && l4_csum != 16'h0000) begin
      l4_csum = csum_update(l4_csum, old_words, new_words);
      if (l4_csum == 16'h0000) l4_csum = 16'hFFFF;
    end

    if (tunnel) begin
      beat0[95:64]   = new_src;
      beat0[127:96]  = new_dst;
      beat0[175:160] = new_sport;
      beat0[191:176] = new_dport;
      beat0[255:240] = ip_csum;
    end else begin
      beat0[31:0]    = new_src;
      beat0[63:32]   = new_dst;
      beat0[143:128] = new_sport;
      beat0[159:144] = new_dport;
      beat0[239:224] = ip_csum;
    end
    beat1[31:0]    = new_seq;
    beat1[63:32]   = new_ack;
    beat1[127:112] = l4_csum;
  endfunction

  // Full outcome of one packet for a given lookup result and record
  function automatic outcome_t evaluate(input bit [255:0] beat0, input bit [255:0] beat1, input bit hit,
                                        input entry_t entry, input bit [511:0] record,
                                        input bit [15:0] now);
    outcome_t out;
    bit [7:0] proto;
    tracker_t t;

    out.beat0  = beat0;
    out.beat1  = beat1;
    out.hit    = hit;
    out.record = record;
    out.conn   = '0;
    out.verdict = MISS;
    if (!hit) return out;

    out.conn = entry.conn;
    proto = beat0[208] ? beat0[207:200] : beat0[199:192];
    t = unpack_tracker(record);
    if (proto == 8'd6) begin
      out.verdict = track(t, entry.dir, beat1, record_delta(record, !entry.dir), now);
      if (out.verdict != FORWARD) return out;
    end else begin
      out.verdict = FORWARD;
      t.seen = now;
    end
    out.record = pack_tracker(record, t);
    rewrite(out.beat0, out.beat1, entry.dir, record);
    return out;
  endfunction

  class nat_ref_model;

    entry_t     table_entry [NUM_WAYS][512];
    entry_t     table_backup [NUM_WAYS][512];
    bit [511:0] record [512];
    bit [15:0]  seen_high [512];
    bit         columns_known [512];
    bit         tracker_known [512];
    bit         seed_fresh [512];
    snapshot_t  history [$];
    int         history_conn;

    // registers
    bit [31:0] ctrl, time_div, cmd, conn, drop_window, drop_state;
    bit [31:0] key_reg [8];
    bit [31:0] rec_reg [16];
    bit [3:0]  last_result;
    bit        engine_busy;

    // time base, in core cycles of the bench
    longint release_cycle;
    longint clear_end;
    bit     time_known;

    window_t windows [$];
    window_t open_command;
    int      moves;

    // placement statistics
    int      longest_path;
    int      last_path;
    int      limit_fails;
    int      revisit_fails;

    function new();
      foreach (record[i]) begin
        record[i] = '0;
        seen_high[i] = '0;
        columns_known[i] = 1'b0;
        tracker_known[i] = 1'b0;
        seed_fresh[i] = 1'b0;
      end
      history_conn = -1;
      core_reset(0);
    endfunction

    // Core reset clears the key table and the registers, never the records
    function void core_reset(longint release_at);
      foreach (table_entry[w, s]) table_entry[w][s] = '0;
      ctrl = 32'h1;
      time_div = 32'hFFFF;
      cmd = '0;
      conn = '0;
      drop_window = '0;
      drop_state = '0;
      foreach (key_reg[i]) key_reg[i] = '0;
      foreach (rec_reg[i]) rec_reg[i] = '0;
      last_result = '0;
      engine_busy = 1'b0;
      windows.delete();
      release_cycle = release_at;
      clear_end = release_at + 256;
      time_known = 1'b1;
      foreach (seed_fresh[i]) if (seed_fresh[i]) tracker_known[i] = 1'b0;
    endfunction

    // Time base

    function bit [15:0] time_at(longint cycle);
      longint elapsed = cycle - release_cycle;
      if (elapsed < 0) elapsed = 0;
      return 16'(elapsed / (longint'(time_div[15:0]) + 1));
    endfunction

    function bit [15:0] seen_low_for(longint arrival);
      return time_at(arrival - 3);
    endfunction

    function bit [15:0] seen_high_for(longint arrival);
      return time_at(arrival + 17);
    endfunction

    // Key table

    function bit find(input bit tunnel, input bit [103:0] key, output entry_t entry, output int way,
                      output int slot);
      for (int w = 0; w < NUM_WAYS; w++) begin
        int s = slot_hash(w, tunnel, key);
        entry_t e = table_entry[w][s];
        if (e.valid && e.tunnel == tunnel && e.key == key) begin
          entry = e;
          way = w;
          slot = s;
          return 1'b1;
        end
      end
      entry = '0;
      way = -1;
      slot = -1;
      return 1'b0;
    endfunction

    function bit place(input entry_t entry);
      entry_t current = entry;
      entry_t carried [$];
      int path_way [$], path_slot [$];
      int excluded = -1;

      last_path = 0;

      forever begin
        int victim_way, victim_slot;

        // lowest free way that is not excluded
        for (int w = 0; w < NUM_WAYS; w++) begin
          int s = slot_hash(w, current.tunnel, current.key);
          if (w != excluded && !table_entry[w][s].valid) begin
            table_entry[w][s] = current;
            for (int k = path_way.size() - 1; k >= 0; k--)
              table_entry[path_way[k]][path_slot[k]] = carried[k];
            moves += path_way.size();
            last_path = path_way.size();
            if (last_path > longest_path) longest_path = last_path;
            return 1'b1;
          end
        end

        if (path_way.size() == MAX_VICTIMS) begin
          limit_fails++;
          return 1'b0;
        end
        victim_way = (path_way.size() == 0) ? 0 : (excluded + 1) % NUM_WAYS;
        victim_slot = slot_hash(victim_way, current.tunnel, current.key);
        foreach (path_way[k]) begin
          if (path_way[k] == victim_way && path_slot[k] == victim_slot) begin
            revisit_fails++;
            return 1'b0;
          end
        end

        path_way.push_back(victim_way);
        path_slot.push_back(victim_slot);
        carried.push_back(current);
        current = table_entry[victim_way][victim_slot];
        excluded = victim_way;
      end
    endfunction

    // Victims that an INSERT of both keys would move, with the table left as it was;
    // -1 when a key finds no place
    function int trial_insert(input bit tunnel [2], input bit [103:0] key [2]);
      entry_t saved [NUM_WAYS][512] = table_entry;
      int saved_stats [5] = '{moves, longest_path, last_path, limit_fails, revisit_fails};
      int longest = 0;
      for (int k = 0; k < 2; k++) begin
        entry_t e = '{valid: 1'b1, tunnel: tunnel[k], key: key[k], conn: 9'd0, dir: 1'(k)};
        if (!place(e)) begin
          longest = -1;
          break;
        end
        if (last_path > longest) longest = last_path;
      end
      table_entry = saved;
      moves = saved_stats[0];
      longest_path = saved_stats[1];
      last_path = saved_stats[2];
      limit_fails = saved_stats[3];
      revisit_fails = saved_stats[4];
      return longest;
    endfunction

    function int occupancy();
      int count = 0;
      foreach (table_entry[w, s]) if (table_entry[w][s].valid) count++;
      return count;
    endfunction

    // Registers

    function bit [31:0] reg_value(input bit [11:0] address);
      case (address)
        REG_CTRL:        return ctrl & 32'h1;
        REG_TIME_DIV:    return time_div & 32'hFFFF;
        REG_CMD:         return cmd & 32'h7;
        REG_CMD_STATUS:  return {24'd0, last_result, 3'd0, engine_busy};
        REG_CONN:        return conn & 32'h1FF;
        REG_DROP_WINDOW: return drop_window;
        REG_DROP_STATE:  return drop_state;
        default: begin
          if (address >= 12'h020 && address < 12'h040 && address[1:0] == 0) begin
            int index = (address - 12'h020) / 4;
            if (index % 4 == 3) return key_reg[index] & 32'h1FF;
            return key_reg[index];
          end
          if (address >= 12'h040 && address < 12'h080 && address[1:0] == 0)
            return rec_reg[(address - 12'h040) / 4];
          return '0;
        end
      endcase
    endfunction

    // Returns 1 when the write starts an engine command
    function bit reg_write(input bit [11:0] address, input bit [31:0] data);
      bit engine_register = (address == REG_CMD) || (address == REG_CONN) ||
                            (address >= 12'h020 && address < 12'h080);
      if (engine_busy && engine_register) return 1'b0;
      case (address)
        REG_CTRL:        ctrl = data & 32'h1;
        REG_TIME_DIV: begin
          time_div = data & 32'hFFFF;
          time_known = 1'b0;
        end
        REG_CMD: begin
          cmd = data & 32'h7;
          return 1'b1;
        end
        REG_CONN:        conn = data & 32'h1FF;
        REG_DROP_WINDOW: drop_window = '0;
        REG_DROP_STATE:  drop_state = '0;
        default: begin
          if (address >= 12'h020 && address < 12'h040 && address[1:0] == 0)
            key_reg[(address - 12'h020) / 4] = data;
          else if (address >= 12'h040 && address < 12'h080 && address[1:0] == 0)
            rec_reg[(address - 12'h040) / 4] = data;
        end
      endcase
      return 1'b0;
    endfunction

    // Engine commands

    function bit [103:0] key_of(int index);
      return {key_reg[4*index + 3][7:0], key_reg[4*index + 2], key_reg[4*index + 1], key_reg[4*index]};
    endfunction

    function bit tunnel_of(int index);
      return key_reg[4*index + 3][8];
    endfunction

    function bit [511:0] rec_words();
      bit [511:0] value;
      foreach (rec_reg[i]) value[32*i +: 32] = rec_reg[i];
      return value;
    endfunction

    // Applies the command at once and opens its window; returns the predicted result
    function bit [3:0] start_command(longint issue_cycle);
      window_t w;
      bit [8:0] index = conn[8:0];
      entry_t found;
      int way, slot;

      w.op = cmd[2:0];
      w.conn = index;
      w.start = issue_cycle - 16;
      w.done = 64'h7FFF_FFFF_FFFF_FFFF;
      w.old_columns = record[index][255:0];
      for (int k = 0; k < 2; k++) begin
        w.tunnel[k] = tunnel_of(k);
        w.key[k] = key_of(k);
        w.old_found[k] = find(w.tunnel[k], w.key[k], w.old_entry[k], way, slot);
      end
      table_backup = table_entry;
      engine_busy = 1'b1;

      case (w.op)
        OP_INSERT: begin
          entry_t e0 = '{valid: 1'b1, tunnel: w.tunnel[0], key: w.key[0], conn: index, dir: 1'b0};
          entry_t e1 = '{valid: 1'b1, tunnel: w.tunnel[1], key: w.key[1], conn: index, dir: 1'b1};
          if (w.old_found[0] || w.old_found[1]) w.result = RES_EXISTS;
          else if (!place(e0)) w.result = RES_FULL;
          else if (!place(e1)) begin
            void'(find(e0.tunnel, e0.key, found, way, slot));
            table_entry[way][slot] = '0;
            w.result = RES_FULL;
            columns_known[index] = 1'b0;
          end else begin
            w.result = RES_OK;
            record[index] = rec_words();
            seen_high[index] = rec_reg[8][19:4];
            columns_known[index] = 1'b1;
            tracker_known[index] = 1'b1;
            seed_fresh[index] = 1'b1;
          end
        end
        OP_DELETE: begin
          w.result = RES_OK;
          for (int k = 0; k < 2; k++) begin
            if (find(w.tunnel[k], w.key[k], found, way, slot)) table_entry[way][slot] = '0;
            else w.result = RES_NOTFOUND;
          end
          if (seed_fresh[index]) tracker_known[index] = 1'b0;
          seed_fresh[index] = 1'b0;
        end
        OP_RECORD_READ: begin
          w.result = RES_OK;
          history.delete();
          history.push_back('{record: record[index], seen_high: seen_high[index]});
          history_conn = index;
        end
        OP_RECORD_WRITE: begin
          bit [511:0] words = rec_words();
          w.result = RES_OK;
          record[index][255:0] = words[255:0];
          columns_known[index] = 1'b1;
        end
        default: w.result = RES_BAD;
      endcase
      open_command = w;
      windows.push_back(w);
      return w.result;
    endfunction

    // Settles the running command with the result firmware read
    function void finish_command(bit [3:0] result, longint done_cycle);
      foreach (windows[i]) if (windows[i].done > done_cycle) windows[i].done = done_cycle;
      engine_busy = 1'b0;
      last_result = result;
      if (result == RES_BUSY && result != open_command.result) begin
        bit [8:0] index = open_command.conn;
        table_entry = table_backup;
        if (open_command.op == OP_INSERT && open_command.result == RES_OK) begin
          record[index][255:0] = open_command.old_columns;
          tracker_known[index] = 1'b0;
          seed_fresh[index] = 1'b0;
        end
      end
      if (open_command.op == OP_RECORD_READ) history_conn = -1;
    endfunction

    function void retire_windows(longint cycle);
      while (windows.size() > 0 && windows[0].done < cycle - 32) windows.pop_front();
    endfunction

    // Packets

    // Every outcome the specification allows for one packet, the strict one first
    function void predict(input bit [255:0] beat0, input bit [255:0] beat1, input longint arrival,
                          output outcome_t outcomes [$]);
      bit tunnel = beat0[208];
      bit [103:0] key = header_key(beat0);
      bit [15:0] now = seen_low_for(arrival);
      entry_t entry;
      int way, slot;
      bit hit;

      outcomes.delete();
      if (arrival < clear_end || !ctrl[0]) begin
        outcomes.push_back(evaluate(beat0, beat1, 1'b0, '0, '0, now));
        return;
      end

      hit = find(tunnel, key, entry, way, slot);
      outcomes.push_back(evaluate(beat0, beat1, hit, entry, hit ? record[entry.conn] : '0, now));

      foreach (windows[i]) begin
        window_t w = windows[i];
        if (arrival < w.start || arrival > w.done) continue;
        for (int k = 0; k < 2; k++) begin
          if (w.tunnel[k] != tunnel || w.key[k] != key) continue;
          if (w.op == OP_INSERT && w.result == RES_OK)
            outcomes.push_back(evaluate(beat0, beat1, 1'b0, '0, '0, now));
          if (w.op == OP_DELETE && w.old_found[k])
            outcomes.push_back(evaluate(beat0, beat1, 1'b1, w.old_entry[k],
                                        record[w.old_entry[k].conn], now));
        end
        if (w.op == OP_RECORD_WRITE && hit && entry.conn == w.conn)
          outcomes.push_back(evaluate(beat0, beat1, 1'b1, entry,
                                      {record[w.conn][511:256], w.old_columns}, now));
      end
    endfunction

    function void commit(input outcome_t out, input longint arrival);
      if (out.verdict == DROP_WINDOW && drop_window != '1) drop_window++;
      if (out.verdict == DROP_STATE && drop_state != '1) drop_state++;
      if (!out.hit) return;
      seed_fresh[out.conn] = 1'b0;
      if (out.verdict != FORWARD) return;
      record[out.conn][511:256] = out.record[511:256];
      seen_high[out.conn] = seen_high_for(arrival);
      if (history_conn == int'(out.conn))
        history.push_back('{record: record[out.conn], seen_high: seen_high[out.conn]});
    endfunction

    // Checks a RECORD_READ result; returns an empty string when it is allowed
    function string check_record(input bit [8:0] index, input bit [511:0] value);
      bit [511:0] mask = {512{1'b1}};
      mask[275:260] = '0;
      if (columns_known[index] && value[255:0] != record[index][255:0])
        return $sformatf("columns 0 and 1 of %0d read %h, expected %h", index, value[255:0],
                         record[index][255:0]);
      if (!tracker_known[index]) return "";
      foreach (history[i]) begin
        bit [15:0] seen = value[275:260];
        if (((value ^ history[i].record) & mask) >> 256 != 0) continue;
        if (!time_known) return "";
        if (seen >= history[i].record[275:260] && seen <= history[i].seen_high) return "";
      end
      if (history.size() == 0) return "no record history";
      return $sformatf("columns 2 and 3 of %0d read %h, newest expected %h", index, value[511:256],
                       history[$].record[511:256]);
    endfunction

  endclass

endpackage

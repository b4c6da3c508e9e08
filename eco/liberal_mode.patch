diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -140,9 +140,9 @@
 =====  ===============  ===========================================================
 Code   Verdict          Meaning
 =====  ===============  ===========================================================
-0      FORWARD          connection found and the packet passed the tracker; rewritten
+0      FORWARD          connection found and the packet passed the tracker (in liberal window mode, also when only its window checks failed); rewritten
 1      MISS             no connection found; header unchanged, for the slow path
-2      DROP_WINDOW      TCP segment outside the tracked window; header unchanged
+2      DROP_WINDOW      TCP segment outside the tracked window, liberal window mode off; header unchanged
 3      DROP_STATE       TCP flags not allowed in the connection's state; header unchanged
 =====  ===============  ===========================================================
 
@@ -317,6 +317,31 @@
 Learning happens before these updates and is kept only when the packet is
 forwarded.
 
+Liberal window mode
+~~~~~~~~~~~~~~~~~~~
+
+With CTRL.LIBERAL set, a packet that the state table accepts but that fails the
+window checks is handled as if it were in window. It gets the FORWARD verdict, is
+rewritten, and commits what an in-window packet commits: the state from the table,
+learning, the window maxima, the sender's end and the last-seen time. It is still
+counted in DROP_WINDOW_CNT. The mode does not change a DROP_STATE verdict.
+
+The packet commits because the endpoints receive it. A forwarded out-of-window RST
+closes both endpoints, so the tracker moves the connection to CLOSE as well, and a
+new SYN then reopens it. If the mode changed only the verdict, the tracker would stay
+in ESTABLISHED and judge every later packet against windows that the endpoints have
+left behind, and DROP_WINDOW_CNT would count each of them. The windows follow the
+forwarded data for the same reason. Once the peer acknowledges a segment that jumped
+ahead of the window, the connection is back in window and no longer counted. A
+forwarded segment that the receiver discards, such as one injected far ahead of the
+window, still moves the sender's end, so the connection's later packets fail the
+window checks and are counted, and are dropped once LIBERAL is cleared, until
+firmware installs the connection again. A forwarded segment far behind the window
+leaves the sender's end where it is.
+
+Note that in liberal mode the window checks no longer stop an injected RST. The bit
+exists in the liberal build and in A1. In A0, bit 2 of CTRL reads 0 and ignores writes.
+
 Registers
 ---------
 
@@ -327,7 +352,7 @@
 ======  ================  ====  ===========  =========================================
 Offset  Name              Type  Reset        Function
 ======  ================  ====  ===========  =========================================
-0x000   CTRL              RW    0x0000_0001  bit 0 LOOKUP_EN; bit 2 is kept free for a liberal window mode
+0x000   CTRL              RW    0x0000_0001  bit 0 LOOKUP_EN, bit 2 LIBERAL (liberal window mode)
 0x004   STATUS            RO    0x0000_0001  bit 0 CLEAR_BUSY, bit 1 ENGINE_BUSY (equal to CMD_STATUS.BUSY)
 0x008   TIME_DIV          RW    0x0000_FFFF  bits 15:0, prescaler limit of TIME
 0x00C   TIME              RO    0            bits 15:0, coarse time
@@ -343,7 +368,7 @@
 0x038   KEY1_PORTS        RW    0
 0x03C   KEY1_PROTO        RW    0
 0x040   REC0 to REC15     RW    0            record bits 32i+31:32i at 0x040 + 4i
-0x080   DROP_WINDOW_CNT   RW    0            DROP_WINDOW packets, saturating; a write clears it
+0x080   DROP_WINDOW_CNT   RW    0            packets that failed the window checks, dropped or forwarded in liberal mode (a DROP_STATE packet is not counted), saturating; a write clears it
 0x084   DROP_STATE_CNT    RW    0            DROP_STATE packets, saturating; a write clears it
 ======  ================  ====  ===========  =========================================
 
@@ -449,6 +474,7 @@
 a packet and a RECORD_WRITE of its record       a packet arriving after BUSY clears uses the new columns; one during the command may use either (free)
 RECORD_READ and packets of that connection      the result includes every packet that left the block before the command was written; packets in the block during the command, or arriving before BUSY clears, may or may not be included (free)
 an engine command and line-rate traffic         packets are never delayed; the engine uses free memory cycles and may end with BUSY
+a CTRL write and packets                        a packet whose beat 0 arrives after the write has completed uses the new LOOKUP_EN and LIBERAL; a packet in the block during the write may take either value of each field (free)
 two AHB transfers                               performed in bus order
 an AHB transfer and a core reset                ERROR response, or performed before the reset; never performed after it
 an AHB transfer and a fabric reset              performed once or not at all, with its own address and data
diff -ruN a/model/nat_ref_model.sv b/model/nat_ref_model.sv
--- a/model/nat_ref_model.sv
+++ b/model/nat_ref_model.sv
@@ -86,6 +86,7 @@
     bit [1:0]   verdict;
     bit [8:0]   conn;
     bit         hit;
+    bit         out_of_window;
     bit [255:0] beat0;
     bit [255:0] beat1;
     bit [511:0] record;
@@ -187,8 +188,9 @@
 
   // TCP state and window check
 
-  function automatic bit [1:0] track(inout tracker_t t, input bit dir, input bit [255:0] beat1,
-                                     input bit [31:0] delta_receiver, input bit [15:0] now);
+  function automatic bit [1:0] track(inout tracker_t t, output bit out_of_window, input bit dir,
+                                     input bit [255:0] beat1, input bit [31:0] delta_receiver,
+                                     input bit [15:0] now, input bit liberal);
     tracker_t next = t;
     bit [31:0] seq = beat1[31:0];
     bit [31:0] ack = beat1[63:32];
@@ -211,6 +213,7 @@
     syn_like = (event_code == EV_SYN) || (event_code == EV_SYNACK);
 
     state = (t.state > 8) ? 0 : int'(t.state);
+    out_of_window = 1'b0;
     action = dir ? DIR1_TABLE[event_code][state] : DIR0_TABLE[event_code][state];
     if (action == IV) return DROP_STATE;
 
@@ -256,7 +259,9 @@
       if (!signed_le(ack_orig, next.seq_end[r])) in_window = 1'b0;
       if (!signed_le(next.seq_end[r] - max_ack, ack_orig)) in_window = 1'b0;
     end
-    if (!in_window) return DROP_WINDOW;
+    // count the packet, and in liberal mode forward and commit it all the same
+    out_of_window = !in_window;
+    if (!in_window && !liberal) return DROP_WINDOW;
 
     if (action <= 8) next.state = 4'(action);
     if (win > next.max_win[s]) next.max_win[s] = win;
@@ -342,7 +347,7 @@
   // Full outcome of one packet for a given lookup result and record
   function automatic outcome_t evaluate(input bit [255:0] beat0, input bit [255:0] beat1, input bit hit,
                                         input entry_t entry, input bit [511:0] record,
-                                        input bit [15:0] now);
+                                        input bit [15:0] now, input bit liberal = 1'b0);
     outcome_t out;
     bit [7:0] proto;
     tracker_t t;
@@ -353,13 +358,15 @@
     out.record = record;
     out.conn   = '0;
     out.verdict = MISS;
+    out.out_of_window = 1'b0;
     if (!hit) return out;
 
     out.conn = entry.conn;
     proto = beat0[208] ? beat0[207:200] : beat0[199:192];
     t = unpack_tracker(record);
     if (proto == 8'd6) begin
-      out.verdict = track(t, entry.dir, beat1, record_delta(record, !entry.dir), now);
+      out.verdict = track(t, out.out_of_window, entry.dir, beat1, record_delta(record, !entry.dir), now,
+                          liberal);
       if (out.verdict != FORWARD) return out;
     end else begin
       out.verdict = FORWARD;
@@ -551,7 +558,7 @@
 
     function bit [31:0] reg_value(input bit [11:0] address);
       case (address)
-        REG_CTRL:        return ctrl & 32'h1;
+        REG_CTRL:        return ctrl & 32'h5;
         REG_TIME_DIV:    return time_div & 32'hFFFF;
         REG_CMD:         return cmd & 32'h7;
         REG_CMD_STATUS:  return {24'd0, last_result, 3'd0, engine_busy};
@@ -577,7 +584,7 @@
                             (address >= 12'h020 && address < 12'h080);
       if (engine_busy && engine_register) return 1'b0;
       case (address)
-        REG_CTRL:        ctrl = data & 32'h1;
+        REG_CTRL:        ctrl = data & 32'h5;
         REG_TIME_DIV: begin
           time_div = data & 32'hFFFF;
           time_known = 1'b0;
@@ -723,7 +730,7 @@
       end
 
       hit = find(tunnel, key, entry, way, slot);
-      outcomes.push_back(evaluate(beat0, beat1, hit, entry, hit ? record[entry.conn] : '0, now));
+      outcomes.push_back(evaluate(beat0, beat1, hit, entry, hit ? record[entry.conn] : '0, now, ctrl[2]));
 
       foreach (windows[i]) begin
         window_t w = windows[i];
@@ -734,16 +741,16 @@
             outcomes.push_back(evaluate(beat0, beat1, 1'b0, '0, '0, now));
           if (w.op == OP_DELETE && w.old_found[k])
             outcomes.push_back(evaluate(beat0, beat1, 1'b1, w.old_entry[k],
-                                        record[w.old_entry[k].conn], now));
+                                        record[w.old_entry[k].conn], now, ctrl[2]));
         end
         if (w.op == OP_RECORD_WRITE && hit && entry.conn == w.conn)
           outcomes.push_back(evaluate(beat0, beat1, 1'b1, entry,
-                                      {record[w.conn][511:256], w.old_columns}, now));
+                                      {record[w.conn][511:256], w.old_columns}, now, ctrl[2]));
       end
     endfunction
 
     function void commit(input outcome_t out, input longint arrival);
-      if (out.verdict == DROP_WINDOW && drop_window != '1) drop_window++;
+      if (out.out_of_window && drop_window != '1) drop_window++;
       if (out.verdict == DROP_STATE && drop_state != '1) drop_state++;
       if (!out.hit) return;
       seed_fresh[out.conn] = 1'b0;
diff -ruN a/rtl/autoharp_nat.sv b/rtl/autoharp_nat.sv
--- a/rtl/autoharp_nat.sv
+++ b/rtl/autoharp_nat.sv
@@ -50,6 +50,7 @@
   logic [31:0]                  bus_rdata;
 
   logic                         lookup_en;
+  logic                         liberal_mode;
   logic [15:0]                  time_now;
   logic                         clear_active;
   logic [7:0]                   clear_addr;
@@ -174,6 +175,7 @@
     .bus_ack        (bus_ack),
     .bus_rdata      (bus_rdata),
     .lookup_en      (lookup_en),
+    .liberal_mode   (liberal_mode),
     .time_now       (time_now),
     .clear_active   (clear_active),
     .clear_addr     (clear_addr),
@@ -318,6 +320,7 @@
     .clk               (clk_core),
     .rst_n             (rst_core_sync_n),
     .time_now          (time_now),
+    .liberal_mode      (liberal_mode),
     .rec_valid         (rec_valid),
     .rec_hit           (rec_hit),
     .rec_conn          (rec_conn),
diff -ruN a/rtl/nat_ctrl.sv b/rtl/nat_ctrl.sv
--- a/rtl/nat_ctrl.sv
+++ b/rtl/nat_ctrl.sv
@@ -14,6 +14,7 @@
   output logic [31:0]             bus_rdata,
 
   output logic                    lookup_en,
+  output logic                    liberal_mode,
   output logic [15:0]             time_now,
   output logic                    clear_active,
   output logic [7:0]              clear_addr,
@@ -67,6 +68,7 @@
   logic [31:0] read_data;
 
   logic        lookup_en_q;
+  logic        liberal_mode_q;
   logic [15:0] time_div_q;
   logic [15:0] prescale_q;
   logic [15:0] time_q;
@@ -160,7 +162,7 @@
       read_data = record_q[record_number];
     end else begin
       case (bus_addr)
-        CTRL_WORD: read_data[0] = lookup_en_q;
+        CTRL_WORD: read_data[2:0] = {liberal_mode_q, 1'b0, lookup_en_q};
         STATUS_WORD: read_data[1:0] = {busy, clear_active_q};
         TIME_DIV_WORD: read_data[15:0] = time_div_q;
         TIME_WORD: read_data[15:0] = time_q;
@@ -189,6 +191,18 @@
     end
   end
 
+  // Hold the liberal window bit
+  // The bit is a spare scan flop without a reset pin, so the reset clears it
+  // through D. It stays on the ungated core clock, where neither a write nor
+  // the reset waits for a clock gate to open.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      liberal_mode_q <= 1'b0;
+    end else if (write_access && bus_addr == CTRL_WORD) begin
+      liberal_mode_q <= bus_wdata[2];
+    end
+  end
+
   // Write command registers while the engine is idle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -314,6 +328,7 @@
   end
 
   assign lookup_en    = lookup_en_q;
+  assign liberal_mode = liberal_mode_q;
   assign time_now     = time_q;
   assign clear_active = clear_active_q;
   assign clear_addr   = clear_addr_q;
diff -ruN a/rtl/nat_tcp_tracker.sv b/rtl/nat_tcp_tracker.sv
--- a/rtl/nat_tcp_tracker.sv
+++ b/rtl/nat_tcp_tracker.sv
@@ -4,6 +4,7 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic [15:0]       time_now,
+  input  logic              liberal_mode,
 
   input  logic              rec_valid,
   input  logic              rec_hit,
@@ -511,6 +512,7 @@
   logic         sender_learned;
   logic         receiver_learned;
   logic         in_window;
+  logic         window_pass;
   logic         forward_tcp;
   logic [31:0]  window1;
   logic [31:0]  end_window;
@@ -545,7 +547,12 @@
   assign in_window = (~sender_learned | (checks_taken[0] & checks_taken[1]))
                    & (~(receiver_learned & t2_ack_flag) | (checks_taken[2] & checks_taken[3]));
 
-  assign forward_tcp = t2_tcp & (t2_action != REJECT) & in_window;
+  // Pass an out-of-window packet in liberal mode
+  // It then commits like an in-window packet, so the mode bit joins the commit
+  // select inside the loop. The drop counter still sees the window result.
+  assign window_pass = in_window | liberal_mode;
+
+  assign forward_tcp = t2_tcp & (t2_action != REJECT) & window_pass;
 
   // Raise a zero window to 1
   // The scale shift never pushes a bit of the 16-bit window out of 32 bits,
@@ -639,7 +646,7 @@
       verdict = VERDICT_FORWARD;
     end else if (t2_action == REJECT) begin
       verdict = VERDICT_DROP_STATE;
-    end else if (!in_window) begin
+    end else if (!window_pass) begin
       verdict = VERDICT_DROP_WINDOW;
     end else begin
       verdict = VERDICT_FORWARD;
@@ -654,7 +661,7 @@
       drop_state_inc  <= 1'b0;
     end else begin
       out_valid       <= t2_valid;
-      drop_window_inc <= t2_hit & (verdict == VERDICT_DROP_WINDOW);
+      drop_window_inc <= t2_hit & t2_tcp & (t2_action != REJECT) & ~in_window;
       drop_state_inc  <= t2_hit & (verdict == VERDICT_DROP_STATE);
     end
   end
diff -ruN a/tb/nat_tb_tests.sv b/tb/nat_tb_tests.sv
--- a/tb/nat_tb_tests.sv
+++ b/tb/nat_tb_tests.sv
@@ -602,6 +602,138 @@
     end
   endtask
 
+  // Fails check IV alone, and changes no window field when it is committed
+  task send_stale_ack(nat_conn c, int wanted);
+    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + c.delta[1] - 100000, c.window[0], TCP_ACK, 16'd0, 2, wanted);
+  endtask
+
+  // Sends one in-window ACK in each direction, so both directions are learned
+  task learn_both(nat_conn c);
+    for (int d = 0; d < 2; d++)
+      send_tcp(c, d, c.next_seq[d], c.next_seq[!d] + c.delta[!d], c.window[d], TCP_ACK, 16'd0, 2, int'(FORWARD));
+  endtask
+
+  task expect_window_count(bit [31:0] counted, int added, string what);
+    drain();
+    if (model.drop_window - counted != added)
+      fail($sformatf("%s: %0d packets counted out of window, the test expects %0d", what,
+                     model.drop_window - counted, added));
+    check_counters();
+  endtask
+
+  // Out-of-window data and an out-of-window RST in liberal mode
+  task liberal_window();
+    nat_conn c = new_conn(8'd6);
+    nat_conn r = new_conn(8'd6);
+    bit [31:0] counted, seq;
+    bit [3:0] result;
+
+    install_syn(c, 1'b0);
+    install(r, r.seed_midstream());
+    repeat (6) send_flow(c, 2, int'(FORWARD));
+    learn_both(r);
+    drain();
+    reg_write(REG_CTRL, 32'h5);
+    reg_check(REG_CTRL);
+
+    // a jump ahead of the window, which the peer then acknowledges in window
+    counted = model.drop_window;
+    seq = c.next_seq[0] + 70000;
+    send_tcp(c, 0, seq, c.next_seq[1], c.window[0], TCP_ACK, 16'd100, 2, int'(FORWARD));
+    c.next_seq[0] = seq + 100;
+    c.outstanding[0] = '0;
+    send_tcp(c, 1, c.next_seq[1], c.next_seq[0], c.window[1], TCP_ACK, 16'd0, 2, int'(FORWARD));
+    repeat (20) send_flow(c, 2, int'(FORWARD));
+    expect_window_count(counted, 1, "liberal jump");
+
+    // checks II, III and IV, each failed once
+    counted = model.drop_window;
+    send_tcp(c, 0, c.next_seq[0] - 140000, c.next_seq[1], c.window[0], TCP_ACK, 16'd0, 3, int'(FORWARD));
+    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + 1000, c.window[0], TCP_ACK, 16'd0, 2, int'(FORWARD));
+    send_stale_ack(c, int'(FORWARD));
+    repeat (10) send_flow(c, 2, int'(FORWARD));
+    expect_window_count(counted, 3, "liberal checks");
+    record_read(c.index, result);
+
+    // an out-of-window RST closes the connection, so a SYN reopens it
+    counted = model.drop_window;
+    send_tcp(r, 1, r.next_seq[1] + 32'h4000_0000, 0, r.window[1], TCP_RST, 16'd0, 2, int'(FORWARD));
+    drain();
+    record_read(r.index, result);
+    if (unpack_tracker(model.record[r.index]).state != ST_CLOSE) fail("liberal RST left the connection open");
+    send_tcp(r, 0, r.next_seq[0] + 32'h2000_0000, 0, r.window[0], TCP_SYN, 16'd0, 2, int'(FORWARD));
+    send_tcp(r, 0, r.next_seq[0] + 32'h2000_0001, 0, r.window[0], TCP_ACK, 16'd0, 2, int'(DROP_STATE));
+    expect_window_count(counted, 1, "liberal RST");
+
+    // state checks still drop, and clearing the bit drops out-of-window packets again
+    send_tcp(c, 0, c.next_seq[0], c.next_seq[1], c.window[0], 8'd0, 16'd0, 2, int'(DROP_STATE));
+    reg_write(REG_CTRL, 32'h1);
+    counted = model.drop_window;
+    send_stale_ack(c, int'(DROP_WINDOW));
+    send_tcp(c, 1, c.next_seq[1] + 32'h4000_0000, 0, c.window[1], TCP_RST, 16'd0, 2, int'(DROP_WINDOW));
+    expect_window_count(counted, 2, "normal mode");
+    record_read(c.index, result);
+  endtask
+
+  // The liberal bit is written while no beat and no engine access is in flight, so
+  // every clock gate of the block is closed, and a core reset on an idle link clears it
+  task liberal_bit();
+    nat_conn c = new_conn(8'd6);
+    bit [31:0] counted;
+
+    reg_check(REG_CTRL);
+    install(c, c.seed_midstream());
+    learn_both(c);
+    drain();
+
+    // set and clear the bit on an idle block
+    counted = model.drop_window;
+    core_step(40);
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    reg_check(REG_CTRL);
+    send_stale_ack(c, int'(FORWARD));
+    drain();
+    core_step(40);
+    reg_write(REG_CTRL, 32'h0000_0001);
+    reg_check(REG_CTRL);
+    send_stale_ack(c, int'(DROP_WINDOW));
+    expect_window_count(counted, 2, "liberal bit");
+
+    // a core reset on an idle link clears it
+    core_step(40);
+    reg_write(REG_CTRL, 32'h0000_0005);
+    drain();
+    bus.rst_core_n = 1'b0;
+    bus.ready_seen = 1'b0;
+    core_step(12);
+    bus.rst_core_n = 1'b1;
+    wait (bus.ready_seen);
+    fabric_step(6);
+    reg_check(REG_CTRL);
+
+    // a write in the first cycles after the release takes effect
+    bus.rst_core_n = 1'b0;
+    bus.ready_seen = 1'b0;
+    core_step(12);
+    bus.rst_core_n = 1'b1;
+    wait (bus.ready_seen);
+    reg_write_after_release(REG_CTRL, 32'h0000_0005);
+    reg_check(REG_CTRL);
+    core_step(300);
+    install(c, c.seed_midstream());
+    learn_both(c);
+    counted = model.drop_window;
+    send_stale_ack(c, int'(FORWARD));
+    expect_window_count(counted, 1, "liberal bit after reset");
+    reg_write(REG_CTRL, 32'h0000_0001);
+    $display("liberal: bit written on an idle block and cleared by a core reset");
+  endtask
+
+  task test_liberal();
+    liberal_bit();
+    liberal_window();
+  endtask
+
   task test_tracker();
     nat_conn other;
     state_sweep();
@@ -614,6 +746,7 @@
     scaled_bulk(1'b0);
     $display("tracker: scaled bulk transfer done");
     reopen();
+    liberal_window();
 
     // a non-TCP hit touches only the last-seen time
     other = new_conn(8'd17);
@@ -1903,6 +2036,7 @@
       core_step(350);
     end
     $display("ahb: TIME reads %0d at cycle %0d after the release", model.time_at(bus.cycle), bus.cycle - bus.release_cycle);
+    liberal_bit();
   endtask
 
   task run(string name);
@@ -1926,6 +2060,7 @@
       "reset_fabric": test_reset_fabric();
       "clear":        test_clear();
       "ahb":          test_ahb();
+      "liberal":      test_liberal();
       default:        fail({"unknown test ", test_name});
     endcase
     drain();
diff -ruN a/tests/xprop/xprop_reset_tb.sv b/tests/xprop/xprop_reset_tb.sv
--- a/tests/xprop/xprop_reset_tb.sv
+++ b/tests/xprop/xprop_reset_tb.sv
@@ -175,7 +175,9 @@
   endtask
 
   // Send a TCP segment of the inserted connection, flags as given
-  task automatic send_conn_packet(bit direction, logic [7:0] flags);
+  // A non-zero offset puts the segment that far ahead of the window, and the
+  // connection's own sequence then stays where it was.
+  task automatic send_conn_packet(bit direction, logic [7:0] flags, logic [31:0] offset = 32'd0);
     logic [255:0] beat0;
     logic [255:0] beat1;
     beat0 = {8{$urandom}};
@@ -186,13 +188,15 @@
     beat0[199:192] = 8'd6;
     beat0[208] = 1'b0;
     beat1 = {8{$urandom}};
-    beat1[31:0] = conn_seq[direction];
+    beat1[31:0] = conn_seq[direction] + offset;
     beat1[63:32] = conn_seq[!direction];
     beat1[79:64] = 16'd65535;
     beat1[87:80] = flags;
     beat1[92] = 1'b0;
     beat1[111:96] = 16'd100;
-    conn_seq[direction] += 100;
+    if (offset == 32'd0) begin
+      conn_seq[direction] += 100;
+    end
     send_packet(beat0, beat1);
   endtask
 
@@ -203,6 +207,9 @@
   // AHB-Lite master
   int ahb_okay = 0;
   int ahb_error = 0;
+  int ctrl_reads = 0;
+  int ctrl_unknown = 0;
+  bit ctrl_writes = 1'b0;
 
   task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                               output logic [31:0] read_data, output logic response);
@@ -274,15 +281,30 @@
   endtask
 
   // Read and write registers while headers flow
+  // CTRL holds the liberal bit, whose flop is cleared through D alone. CTRL is
+  // written only after the first header traffic, so that its out-of-window
+  // packets meet the bit as the reset left it.
   task automatic register_traffic(int rounds);
     logic [31:0] data;
     logic response;
     repeat (rounds) begin
+      ahb_transfer(1'b0, CTRL, 32'h0, 3'd2, data, response);
+      if (response === 1'b0) begin
+        ctrl_reads++;
+        if ($isunknown(data)) begin
+          if (ctrl_unknown == 0) begin
+            $display("xprop: CTRL reads %b at core cycle %0d", data, core_cycle);
+          end
+          ctrl_unknown++;
+        end
+      end
       ahb_read(STATUS, data);
       ahb_read(TIME, data);
       ahb_read(DROP_WINDOW_CNT, data);
       ahb_read(DROP_STATE_CNT, data);
-      ahb_write(CTRL, 32'd1);
+      if (ctrl_writes) begin
+        ahb_write(CTRL, 32'd1);
+      end
       ahb_read(12'hFF0, data);
       ahb_transfer(1'b1, TIME_DIV, 32'd3, 3'd1, data, response);
     end
@@ -322,11 +344,12 @@
         end
         idle_link(1);
         wait (insert_done);
-        for (int packet = 0; packet < 120; packet++) begin
-          case (packet % 6)
+        for (int packet = 0; packet < 140; packet++) begin
+          case (packet % 7)
             0, 2: send_conn_packet(1'b0, 8'h10);
             1, 4: send_conn_packet(1'b1, 8'h10);
             3: send_random_packet();
+            6: send_conn_packet(1'b1, 8'h10, 32'h4000_0000);
             default: send_conn_packet(1'b0, 8'h00);
           endcase
         end
@@ -340,6 +363,7 @@
       end
     join
     $display("xprop: traffic done at core cycle %0d, %0d packets in, %0d out", core_cycle, packets_in, packets_out);
+    ctrl_writes = 1'b1;
 
     // Reset the core alone in mid-traffic
     fork
@@ -400,7 +424,8 @@
     end
 
     // Require traffic that reached the tracker and the register file
-    if (packets_out > 0 && verdicts[0] > 0 && verdicts[1] > 0) begin
+    // Out-of-window packets make the verdict depend on the liberal bit.
+    if (packets_out > 0 && verdicts[0] > 0 && verdicts[1] > 0 && verdicts[2] > 0) begin
       $display("PASS %-16s %0d packets in, %0d out: %0d FORWARD, %0d MISS, %0d DROP_WINDOW, %0d DROP_STATE",
                "headers", packets_in, packets_out, verdicts[0], verdicts[1], verdicts[2], verdicts[3]);
     end else begin
@@ -408,11 +433,12 @@
                "headers", packets_in, packets_out, verdicts[0], verdicts[1], insert_result);
       failures++;
     end
-    if (ahb_okay > 0 && ahb_error > 0 && insert_result == 4'd0) begin
-      $display("PASS %-16s %0d OKAY and %0d ERROR responses, INSERT OK", "ahb", ahb_okay, ahb_error);
+    if (ahb_okay > 0 && ahb_error > 0 && insert_result == 4'd0 && ctrl_reads > 0 && ctrl_unknown == 0) begin
+      $display("PASS %-16s %0d OKAY and %0d ERROR responses, INSERT OK, CTRL known in %0d reads", "ahb",
+               ahb_okay, ahb_error, ctrl_reads);
     end else begin
-      $display("FAIL %-16s %0d OKAY and %0d ERROR responses, INSERT result %0d", "ahb",
-               ahb_okay, ahb_error, insert_result);
+      $display("FAIL %-16s %0d OKAY and %0d ERROR responses, INSERT result %0d, CTRL unknown in %0d of %0d reads",
+               "ahb", ahb_okay, ahb_error, insert_result, ctrl_unknown, ctrl_reads);
       failures++;
     end
     $display("xprop: finished with %0d failures", failures);

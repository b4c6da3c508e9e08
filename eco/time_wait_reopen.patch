diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -251,7 +251,7 @@
 ======  ====  ====  ====  ====  ====  ====  ====  ====  ====
 Event   NONE  SS    SR    ES    FW    CW    LA    TW    CL
 ======  ====  ====  ====  ====  ====  ====  ====  ====  ====
-SYN     SS    SS    IG    IG    IG    IG    IG    IV    RO
+SYN     SS    SS    IG    IG    IG    IG    IG    RO    RO
 SYNACK  IV    IV    SR    IV    IV    IV    IV    IV    IV
 FIN     IV    IV    FW    FW    LA    LA    LA    TW    CL
 ACK     ES    IV    ES    ES    CW    CW    TW    TW    CL
@@ -274,7 +274,11 @@
 
 A reopen (RO) sets the state to SYN_SENT and clears every field of both directions
 to 0 before the window step, so the SYN is learned as a new originator and the
-responder is learned from its next packet.
+responder is learned from its next packet. The windows are then learned as for a
+connection installed in mid-stream. Because neither direction is learned when the
+window step starts, no window check applies to the reopening SYN, and its new
+initial sequence number can lie anywhere. In the A0 revision a SYN in TIME_WAIT is
+dropped with DROP_STATE.
 
 Window step
 ~~~~~~~~~~~
diff -ruN a/model/nat_ref_model.sv b/model/nat_ref_model.sv
--- a/model/nat_ref_model.sv
+++ b/model/nat_ref_model.sv
@@ -49,7 +49,7 @@
   localparam int IG = 16, IV = 17, RO = 18;
 
   localparam int DIR0_TABLE [6][9] = '{
-    '{ 1,  1, IG, IG, IG, IG, IG, IV, RO},
+    '{ 1,  1, IG, IG, IG, IG, IG, RO, RO},
     '{IV, IV,  2, IV, IV, IV, IV, IV, IV},
     '{IV, IV,  4,  4,  6,  6,  6,  7,  8},
     '{ 3, IV,  3,  3,  5,  5,  7,  7,  8},
diff -ruN a/rtl/nat_tcp_tracker.sv b/rtl/nat_tcp_tracker.sv
--- a/rtl/nat_tcp_tracker.sv
+++ b/rtl/nat_tcp_tracker.sv
@@ -154,6 +154,9 @@
   endfunction
 
   // Look up the state table
+  // A SYN of the originator in TIME_WAIT or CLOSE reopens the connection. Its new
+  // initial sequence number passes, because a reopen clears both directions and
+  // no window check then applies.
   function automatic logic [5:0] state_step(input logic dir, input logic [2:0] event_code, input logic [3:0] state);
     logic [3:0] column;
     logic [5:0] step;
@@ -164,8 +167,7 @@
         if (!dir) begin
           case (column)
             STATE_NONE, STATE_SYN_SENT: step = {MOVE, STATE_SYN_SENT};
-            STATE_TIME_WT: step = {REJECT, STATE_NONE};
-            STATE_CLOSE: step = {REOPEN, STATE_SYN_SENT};
+            STATE_TIME_WT, STATE_CLOSE: step = {REOPEN, STATE_SYN_SENT};
             default: step = {IGNORE, STATE_NONE};
           endcase
         end
diff -ruN a/tb/nat_tb_tests.sv b/tb/nat_tb_tests.sv
--- a/tb/nat_tb_tests.sv
+++ b/tb/nat_tb_tests.sv
@@ -510,7 +510,9 @@
     waiting.seed_state = ST_TIME_WAIT;
     install(closing, closing.seed_midstream());
     install(waiting, waiting.seed_midstream());
-    send_tcp(waiting, 0, waiting.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(DROP_STATE));
+    send_tcp(waiting, 0, waiting.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(FORWARD));
+    waiting.next_seq[0] += 1;
+    waiting.phase = 0;
     send_tcp(closing, 0, closing.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(FORWARD), 1'b1, 4'd7);
     closing.next_seq[0] += 1;
     closing.window[0] = 16'd502;
@@ -519,12 +521,80 @@
     closing.shift[1] = 4'd5;
     closing.scaled = 1'b1;
     closing.phase = 0;
-    repeat (30) send_flow(closing, 2, int'(FORWARD));
+    repeat (30) begin
+      send_flow(closing, 2, int'(FORWARD));
+      send_flow(waiting, 2, int'(FORWARD));
+    end
     drain();
     record_read(closing.index, result);
     record_read(waiting.index, result);
   endtask
 
+  // Closes a connection with a FIN from each side, down to TIME_WAIT
+  task close_to_time_wait(nat_conn c);
+    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + c.delta[1], c.window[0], TCP_FIN | TCP_ACK, 16'd0, 2, int'(FORWARD));
+    c.next_seq[0] += 1;
+    send_tcp(c, 1, c.next_seq[1], c.next_seq[0] + c.delta[0], c.window[1], TCP_ACK, 16'd0, 2, int'(FORWARD));
+    send_tcp(c, 1, c.next_seq[1], c.next_seq[0] + c.delta[0], c.window[1], TCP_FIN | TCP_ACK, 16'd0, 2, int'(FORWARD));
+    c.next_seq[1] += 1;
+    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + c.delta[1], c.window[0], TCP_ACK, 16'd0, 2, int'(FORWARD));
+    drain();
+    if (unpack_tracker(model.record[c.index]).state != ST_TIME_WAIT) fail("connection did not reach TIME_WAIT");
+  endtask
+
+  // A SYN with a new initial sequence number reopens a connection in TIME_WAIT,
+  // and the windows are learned again from the new handshake
+  task time_wait_reopen();
+    nat_conn c = new_conn(8'd6);
+    tracker_t t;
+    bit [3:0] result;
+
+    c.delta[0] = $urandom;
+    c.delta[1] = $urandom;
+    install_syn(c, 1'b1);
+    repeat (16) send_flow(c, 2, int'(FORWARD));
+    drain();
+    close_to_time_wait(c);
+    record_read(c.index, result);
+
+    // only the originator's SYN reopens
+    send_tcp(c, 1, c.next_seq[1] + 32'h1000_0000, 0, c.window[1], TCP_SYN, 16'd0, 2, int'(DROP_STATE));
+    send_tcp(c, 0, c.next_seq[0] + 32'h1000_0000, 0, c.window[0], TCP_SYN | TCP_ACK, 16'd0, 2, int'(DROP_STATE));
+    drain();
+
+    // reopen from TIME_WAIT after a second close, far from the old sequence
+    c = new_conn(8'd6);
+    c.delta[0] = $urandom;
+    install_syn(c, 1'b0);
+    repeat (16) send_flow(c, 2, int'(FORWARD));
+    drain();
+    close_to_time_wait(c);
+    c.next_seq[0] += 32'h6000_0000;
+    c.next_seq[1] = $urandom;
+    send_tcp(c, 0, c.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(FORWARD), 1'b1, 4'd6);
+    drain();
+    t = unpack_tracker(model.record[c.index]);
+    if (t.state != ST_SYN_SENT || t.max_win[1] != 0 || t.seq_end[0] != c.next_seq[0] + 1)
+      fail("SYN in TIME_WAIT did not reopen with the windows cleared");
+    record_read(c.index, result);
+
+    // the handshake and data of the new connection, with scaled windows
+    c.next_seq[0] += 1;
+    c.window[0] = 16'd1000;
+    c.window[1] = 16'd800;
+    c.shift[0] = 4'd6;
+    c.shift[1] = 4'd4;
+    c.scaled = 1'b1;
+    c.outstanding[0] = '0;
+    c.outstanding[1] = '0;
+    c.phase = 0;
+    repeat (40) send_flow(c, 2, int'(FORWARD));
+    drain();
+    record_read(c.index, result);
+    check_counters();
+    $display("tracker: SYN in TIME_WAIT reopened the connection");
+  endtask
+
   // Sends one ACK with the acknowledgement given in the receiver's own numbering
   task send_ack(nat_conn c, bit dir, bit [31:0] seq, bit [31:0] ack_original, int wanted);
     send_tcp(c, dir, seq, ack_original + c.delta[!dir], c.window[dir], TCP_ACK, 16'd0, 2, wanted);
@@ -746,6 +816,7 @@
     scaled_bulk(1'b0);
     $display("tracker: scaled bulk transfer done");
     reopen();
+    time_wait_reopen();
     liberal_window();
 
     // a non-TCP hit touches only the last-seen time
@@ -835,7 +906,11 @@
     send_tcp(a, 1, a.next_seq[1], a.next_seq[0], a.window[1], TCP_FIN | TCP_ACK, 16'd0, 25);
     a.next_seq[1] += 1;
     send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_ACK, 16'd0, 60);
-    send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_SYN, 16'd0, 30);
+    send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_SYN, 16'd0, 30, int'(FORWARD));
+    a.next_seq[0] += 1;
+    a.outstanding[0] = '0;
+    a.outstanding[1] = '0;
+    a.phase = 0;
     send_tcp(b, 0, b.next_seq[0], b.next_seq[1], b.window[0], TCP_RST, 16'd0, 50, int'(FORWARD));
     send_tcp(b, 0, b.next_seq[0], b.next_seq[1], b.window[0], 8'd0, 16'd0, 2, int'(DROP_STATE));
     send_tcp(b, 1, b.next_seq[1], b.next_seq[0], b.window[1], TCP_SYN | TCP_ACK, 16'd0, 3);
@@ -2041,7 +2116,8 @@
 
   task run(string name);
     test_name = name;
-    if (test_name == "tracker" || test_name == "deltas" || test_name == "forwarding") time_div = 299;
+    if (test_name == "tracker" || test_name == "deltas" || test_name == "forwarding" || test_name == "time_wait")
+      time_div = 299;
     if (test_name == "engine") time_div = 97;
     if (test_name == "cuckoo") time_div = 150;
     if (test_name == "record_read") time_div = 1023;
@@ -2061,6 +2137,7 @@
       "clear":        test_clear();
       "ahb":          test_ahb();
       "liberal":      test_liberal();
+      "time_wait":    time_wait_reopen();
       default:        fail({"unknown test ", test_name});
     endcase
     drain();

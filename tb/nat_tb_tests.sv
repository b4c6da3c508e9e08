// Autoharp-NAT testbench runs

import nat_ref_model_pkg::*;
import nat_tb_pkg::*;

class nat_tests;
  virtual nat_tb_if bus;
  nat_driver drive;
  nat_ref_model model;
  string test_name;

  function new(virtual nat_tb_if bus, nat_driver drive, nat_ref_model model);
    this.bus = bus;
    this.drive = drive;
    this.model = model;
  endfunction

  function void fail(string message);
    drive.fail(message);
  endfunction

  // Header traffic

  task core_step(int count = 1);
    drive.core_step(count);
  endtask

  task fabric_step(int count = 1);
    drive.fabric_step(count);
  endtask

  task idle_inputs();
    drive.idle_inputs();
  endtask

  task send(bit [255:0] beat0, bit [255:0] beat1, int gap = 2, int wanted = -1);
    drive.send(beat0, beat1, gap, wanted);
  endtask

  task send_flow(nat_conn c, int gap = 2, int wanted = -1);
    bit [255:0] beat0, beat1;
    void'(next_segment(c, beat0, beat1));
    send(beat0, beat1, gap, wanted);
  endtask

  task send_miss(int gap = 2);
    bit [255:0] beat0, beat1;
    make_miss(beat0, beat1);
    send(beat0, beat1, gap, int'(MISS));
  endtask

  task send_tcp(nat_conn c, bit dir, bit [31:0] seq, bit [31:0] ack, bit [15:0] window,
                bit [7:0] flags, bit [15:0] length, int gap = 2, int wanted = -1,
                bit scale_option = 1'b0, bit [3:0] scale = 4'd0);
    send(make_beat0(c, dir), make_beat1(seq, ack, window, flags, length, scale_option, scale), gap, wanted);
  endtask

  task drain();
    core_step(LATENCY + 4);
  endtask

  // AHB transfers

  task ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                    input bit [2:0] size, output bit [31:0] rdata, output bit error,
                    output bit aborted);
    drive.ahb_transfer(write, address, data, size, rdata, error, aborted);
  endtask

  task ahb_write(bit [11:0] address, bit [31:0] data, output bit error);
    bit [31:0] rdata;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, rdata, error, aborted);
  endtask

  task ahb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(1'b0, address, '0, 3'd2, data, error, aborted);
  endtask

  // Register access checked against the model

  task reg_write(bit [11:0] address, bit [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
    else if (model.reg_write(address, data)) fail("command started outside engine_command");
  endtask

  task reg_write_changed(bit [11:0] address, bit [31:0] data);
    if (model.reg_value(address) != data) reg_write(address, data);
  endtask

  task reg_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task reg_check(bit [11:0] address);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== model.reg_value(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, model.reg_value(address)));
  endtask

  // Engine commands

  int busy_outcomes = 0;

  // One CMD_STATUS read at a set delay after the CMD write, when not negative
  int         early_read_delay = -1;
  bit [31:0]  early_status;
  longint     early_edge;

  function void check_status(bit [31:0] status);
    if (status[31:8] != 0 || status[3:1] != 0) fail($sformatf("CMD_STATUS reserved bits set: %h", status));
    // a running command has no result yet, so the field keeps the one before
    if (status[0] === 1'b1 && status[7:4] !== model.last_result)
      fail($sformatf("CMD_STATUS reads result %0d while busy, the last command ended %0d", status[7:4],
                     model.last_result));
  endfunction

  task poll_command(output bit [31:0] status);
    int polls = 0;
    do begin
      reg_read(REG_CMD_STATUS, status);
      check_status(status);
      polls++;
      if (polls > 4000) begin
        fail("engine command never ends");
        break;
      end
    end while (status[0] !== 1'b0);
  endtask

  // Reads CMD_STATUS from the next fabric drive point and gives the core edge whose
  // state the read returns. The request rises on the fabric edge after the address
  // phase and passes two flops on clk_core, and the register is taken in the cycle
  // after the second of them. The edge is -1 when a core edge falls in the same
  // picosecond as the request edge, because either may then come first.
  task timed_status_read(output bit [31:0] status, output longint edge_seen);
    bit error;
    fabric_step();
    fork
      ahb_read(REG_CMD_STATUS, status, error);
      begin
        realtime request_edge;
        bit coincident;
        repeat (2) @(posedge bus.clk_fabric);
        request_edge = $realtime;
        #0.01;
        coincident = bus.last_core_edge > request_edge - 0.0005;
        repeat (2) @(posedge bus.clk_core);
        #0.01;
        edge_seen = coincident ? -1 : bus.cycle;
      end
    join
    if (error) fail("CMD_STATUS read got ERROR");
  endtask

  task engine_command(bit [2:0] op, output bit [3:0] result);
    longint issue = bus.cycle;
    bit [3:0] predicted;
    bit [31:0] status, value;
    bit [511:0] words;
    bit error;
    string message;

    ahb_write(REG_CMD, {29'd0, op}, error);
    if (error) begin
      fail("write to CMD got ERROR");
      result = RES_BAD;
      return;
    end
    if (!model.reg_write(REG_CMD, {29'd0, op})) fail("command written while the model shows the engine busy");
    predicted = model.start_command(issue);
    if (early_read_delay >= 0) begin
      fabric_step(early_read_delay);
      timed_status_read(early_status, early_edge);
      check_status(early_status);
      if (early_status[0] === 1'b0 && early_status[7:4] != predicted)
        fail($sformatf("command %0d shows result %0d at its end, expected %0d", op, early_status[7:4], predicted));
    end
    poll_command(status);
    result = status[7:4];

    if (result == RES_BUSY && predicted != RES_BUSY &&
        (op == OP_INSERT || op == OP_DELETE || op == OP_RECORD_READ)) begin
      busy_outcomes++;
      if (bus.cycle - issue < 4096) fail($sformatf("command %0d ended BUSY after %0d cycles", op, bus.cycle - issue));
    end else if (result != predicted) begin
      fail($sformatf("command %0d ended with %0d, expected %0d", op, result, predicted));
    end
    model.finish_command(result, bus.cycle);

    if (op == OP_RECORD_READ && result == RES_OK) begin
      for (int i = 0; i < 16; i++) begin
        reg_read(REG_REC0 + 12'(4 * i), value);
        words[32*i +: 32] = value;
      end
      message = model.check_record(model.conn[8:0], words);
      if (message != "") fail({"RECORD_READ: ", message});
      foreach (model.rec_reg[i]) model.rec_reg[i] = words[32*i +: 32];
    end
  endtask

  task load_keys(nat_conn c);
    for (int k = 0; k < 2; k++) begin
      bit [103:0] key = c.key(k);
      bit [11:0] base = REG_KEY0_SRC + 12'(16 * k);
      reg_write_changed(base, key[31:0]);
      reg_write_changed(base + 4, key[63:32]);
      reg_write_changed(base + 8, key[95:64]);
      reg_write_changed(base + 12, {23'd0, c.tunnel, key[103:96]});
    end
  endtask

  task load_record(bit [511:0] words, int count = 16);
    for (int i = 0; i < count; i++) reg_write_changed(REG_REC0 + 12'(4 * i), words[32*i +: 32]);
  endtask

  task install(nat_conn c, bit [255:0] seed, int expected = RES_OK);
    bit [3:0] result;
    reg_write_changed(REG_CONN, {23'd0, c.index});
    load_keys(c);
    load_record({seed, c.columns()});
    engine_command(OP_INSERT, result);
    if (expected >= 0 && result != expected && result != RES_BUSY)
      fail($sformatf("INSERT of %0d ended %0d, the test expects %0d", c.index, result, expected));
  endtask

  task remove(nat_conn c, bit [3:0] expected = RES_OK);
    bit [3:0] result;
    reg_write_changed(REG_CONN, {23'd0, c.index});
    load_keys(c);
    engine_command(OP_DELETE, result);
    if (result != expected) fail($sformatf("DELETE of %0d ended %0d, the test expects %0d", c.index, result, expected));
  endtask

  task record_read(bit [8:0] index, output bit [3:0] result);
    reg_write_changed(REG_CONN, {23'd0, index});
    engine_command(OP_RECORD_READ, result);
  endtask

  task record_write(nat_conn c);
    bit [3:0] result;
    reg_write_changed(REG_CONN, {23'd0, c.index});
    load_record({256'd0, c.columns()}, 8);
    engine_command(OP_RECORD_WRITE, result);
  endtask

  task check_counters();
    reg_check(REG_DROP_WINDOW);
    reg_check(REG_DROP_STATE);
  endtask

  // Resets

  int time_div = -1;

  // Writes through the ERROR window after a core release
  task reg_write_after_release(bit [11:0] address, bit [31:0] data);
    bit error;
    int tries = 0;
    do begin
      realtime start = $realtime;
      ahb_write(address, data, error);
      if (error && start > bus.release_time + 10.0) fail("AHB ERROR more than 4 fabric cycles after core_ready rose");
      tries++;
    end while (error && tries < 20);
    void'(model.reg_write(address, data));
  endtask

  task start_run();
    idle_inputs();
    bus.rst_core_n = 1'b0;
    bus.rst_fabric_n = 1'b0;
    core_step(2);
    bus.armed = 1'b1;
    core_step(12);
    fabric_step();
    bus.rst_fabric_n = 1'b1;
    #3.3;
    bus.rst_core_n = 1'b1;
    wait (bus.ready_seen);
    fabric_step();
    if (time_div >= 0) begin
      reg_write_after_release(REG_TIME_DIV, time_div);
      model.time_known = 1'b1;
    end
    core_step(260);
    $display("%s: out of reset at cycle %0d", test_name, bus.release_cycle);
  endtask

  // Connections

  bit used_index [512];

  function bit [8:0] free_index(int row = -1);
    bit [8:0] index;
    do begin
      index = 9'($urandom);
      if (row >= 0) index[8] = row[0];
    end while (used_index[index]);
    used_index[index] = 1'b1;
    return index;
  endfunction

  function nat_conn new_conn(bit [7:0] proto, bit tunnel = 1'b0, int row = -1);
    nat_conn c = new(free_index(row), proto, tunnel);
    return c;
  endfunction

  // Installs a TCP connection that was opened by a slow-path SYN
  task install_syn(nat_conn c, bit scaled, bit [3:0] scale0 = 4'd7, bit [3:0] scale1 = 4'd8);
    c.window[0] = scaled ? 16'd502 : 16'd65535;
    c.window[1] = scaled ? 16'd300 : 16'd65535;
    c.shift[1] = scale1;
    install(c, c.seed_syn(16'd64240, scaled, scale0));
  endtask

  // Runs several flows at line rate
  task run_flows(nat_conn flows [$], int packets, int miss_percent = 0, bit odd_gaps = 1'b0,
                 int wanted = -1);
    for (int n = 0; n < packets; n++) begin
      int gap = 2;
      if (odd_gaps && $urandom_range(9) < 3) gap = $urandom_range(5, 3);
      if ($urandom_range(99) < miss_percent) send_miss(gap);
      else send_flow(flows[$urandom_range(flows.size() - 1)], gap, wanted);
    end
  endtask

  // Tests

  task test_workload();
    nat_conn flows [$];
    real span_us;

    for (int i = 0; i < 40; i++) begin
      bit [7:0] proto = (i < 28) ? 8'd6 : (i < 36) ? 8'd17 : 8'd1;
      nat_conn c = new_conn(proto, (i % 5) == 4);
      if (i % 3 == 0) begin
        c.delta[0] = $urandom;
        c.delta[1] = $urandom;
      end
      if (proto == 6 && i % 2 == 1) install_syn(c, i % 4 == 1);
      else install(c, c.seed_midstream());
      flows.push_back(c);
    end
    $display("workload: %0d connections installed at cycle %0d", flows.size(), bus.cycle);

    core_step();
    bus.segment_first_arrival = bus.cycle;
    run_flows(flows, 2000, 10);
    bus.segment_last_arrival = bus.cycle - 1;
    $display("workload: sustained segment sent, %0d packets out so far", bus.out_count);
    run_flows(flows, 1000, 10, 1'b1);
    drain();
    check_counters();
    $display("workload: %0d packets, forward %0d miss %0d drop_window %0d drop_state %0d", bus.out_count,
             bus.verdict_count[0], bus.verdict_count[1], bus.verdict_count[2], bus.verdict_count[3]);
    if (bus.verdict_count[0] < bus.out_count / 2) fail("fewer than half of the packets were forwarded");

    span_us = real'(bus.segment_last_out - bus.segment_first_out + 1) * bus.period_ns / 1000.0;
    $display("FIGURE mpps %0.1f", real'(bus.segment_count) / span_us);
    $display("FIGURE latency_cycles %0d", LATENCY);
  endtask

  // Every event in every state and direction, then a few probes
  task state_sweep();
    nat_conn sweep [$];
    int states [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 11};
    bit [7:0] event_flags [6] = '{TCP_SYN, TCP_SYN | TCP_ACK, TCP_FIN, TCP_ACK, TCP_RST, 8'd0};
    bit [3:0] result;

    foreach (states[s]) for (int e = 0; e < 6; e++) for (int d = 0; d < 2; d++) begin
      nat_conn c = new_conn(8'd6);
      c.seed_state = 4'(states[s]);
      install(c, c.seed_midstream());
      sweep.push_back(c);
    end
    $display("tracker: %0d sweep connections installed", sweep.size());

    foreach (sweep[i]) begin
      int e = (i / 2) % 6;
      bit d = i % 2;
      bit [7:0] flags = event_flags[e] | (8'($urandom) & 8'hE8);
      if (e == 2 && $urandom_range(1)) flags |= TCP_ACK;
      if (e == 4 && $urandom_range(1)) flags |= TCP_ACK;
      send_tcp(sweep[i], d, sweep[i].next_seq[d], sweep[i].next_seq[!d], 16'($urandom), flags,
               16'($urandom_range(100)), 2 + $urandom_range(1));
    end
    for (int round = 0; round < 3; round++)
      foreach (sweep[i]) begin
        bit d = $urandom_range(1);
        send_tcp(sweep[i], d, sweep[i].next_seq[d], sweep[i].next_seq[!d], 16'($urandom),
                 event_flags[$urandom_range(5)], 16'd0);
      end
    drain();
    for (int i = 0; i < 8; i++) record_read(sweep[$urandom_range(sweep.size() - 1)].index, result);
    check_counters();
  endtask

  task window_checks();
    nat_conn c = new_conn(8'd6);
    bit [31:0] seq, ack;
    bit [3:0] result;

    install_syn(c, 1'b0);
    repeat (4) send_flow(c, 2, int'(FORWARD));
    repeat (10) send_flow(c, 3, int'(FORWARD));
    drain();

    // check I: sequence beyond the maximum end
    seq = c.next_seq[0] + 70000;
    send_tcp(c, 0, seq, c.next_seq[1], 16'd65535, TCP_ACK, 16'd100, 4, int'(DROP_WINDOW));
    // check II: far behind the sender's end
    seq = c.next_seq[0] - 140000;
    send_tcp(c, 0, seq, c.next_seq[1], 16'd65535, TCP_ACK, 16'd0, 4, int'(DROP_WINDOW));
    // check III: acknowledges data never sent
    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + 1000, 16'd65535, TCP_ACK, 16'd0, 4, int'(DROP_WINDOW));
    // check IV: acknowledgement too old
    send_tcp(c, 0, c.next_seq[0], c.next_seq[1] - 70000, 16'd65535, TCP_ACK, 16'd0, 4, int'(DROP_WINDOW));
    send_tcp(c, 1, c.next_seq[1], c.next_seq[0], 16'd65535, TCP_ACK, 16'd0, 4, int'(FORWARD));
    // state violations
    send_tcp(c, 1, c.next_seq[1], c.next_seq[0], 16'd65535, TCP_SYN, 16'd0, 2, int'(DROP_STATE));
    send_tcp(c, 0, c.next_seq[0], c.next_seq[1], 16'd65535, 8'd0, 16'd0, 2, int'(DROP_STATE));
    repeat (6) send_flow(c, 2, int'(FORWARD));
    drain();
    record_read(c.index, result);
    check_counters();
    reg_write(REG_DROP_WINDOW, $urandom);
    reg_check(REG_DROP_WINDOW);
    reg_check(REG_DROP_STATE);
    reg_write(REG_DROP_STATE, 0);
    check_counters();
  endtask

  // Responder sends in bulk to an originator that advertises 502 at scale 7
  // Packets exactly on each window limit, then one past it
  task window_limits();
    nat_conn c = new_conn(8'd6);
    tracker_t t;
    bit [31:0] seq, ack, limit;

    install(c, c.seed_midstream());
    repeat (12) send_flow(c, 2, int'(FORWARD));
    drain();

    // check I
    t = unpack_tracker(model.record[c.index]);
    send_tcp(c, 0, t.max_end[0] + 1, t.seq_end[1], 16'd65535, TCP_ACK, 16'd0, 2, int'(DROP_WINDOW));
    send_tcp(c, 0, t.max_end[0], t.seq_end[1], 16'd65535, TCP_ACK, 16'd0, 2, int'(FORWARD));
    drain();

    // check II
    t = unpack_tracker(model.record[c.index]);
    seq = t.seq_end[1] - t.max_win[0];
    send_tcp(c, 1, seq - 1, t.seq_end[0], 16'd65535, TCP_ACK, 16'd0, 2, int'(DROP_WINDOW));
    send_tcp(c, 1, seq, t.seq_end[0], 16'd65535, TCP_ACK, 16'd0, 2, int'(FORWARD));
    drain();

    // checks III and IV
    t = unpack_tracker(model.record[c.index]);
    limit = (t.max_win[0] > 66000) ? t.max_win[0] : 32'd66000;
    ack = t.seq_end[1] - limit;
    send_tcp(c, 0, t.seq_end[0], t.seq_end[1] + 1, 16'd65535, TCP_ACK, 16'd0, 2, int'(DROP_WINDOW));
    send_tcp(c, 0, t.seq_end[0], ack - 1, 16'd65535, TCP_ACK, 16'd0, 2, int'(DROP_WINDOW));
    send_tcp(c, 0, t.seq_end[0], ack, 16'd65535, TCP_ACK, 16'd0, 2, int'(FORWARD));
    send_tcp(c, 0, t.seq_end[0], t.seq_end[1], 16'd65535, TCP_ACK, 16'd0, 2, int'(FORWARD));
    drain();

    // a zero window is learned as one byte
    c = new_conn(8'd6);
    install(c, c.seed_midstream());
    send_tcp(c, 0, c.next_seq[0], c.next_seq[1], 16'd0, TCP_ACK, 16'd0, 2, int'(FORWARD));
    send_tcp(c, 0, c.next_seq[0] + 2, c.next_seq[1], 16'd0, TCP_ACK, 16'd0, 2, int'(DROP_WINDOW));
    send_tcp(c, 0, c.next_seq[0] + 1, c.next_seq[1], 16'd0, TCP_ACK, 16'd0, 2, int'(FORWARD));
    drain();
    check_counters();
  endtask

  task scaled_bulk(bit scaled);
    nat_conn c = new_conn(8'd6);
    bit [3:0] result;

    c.delta[0] = $urandom;
    c.delta[1] = $urandom;
    install_syn(c, scaled, 4'd7, 4'd9);
    repeat (3) send_flow(c, 2, int'(FORWARD));
    for (int n = 0; n < 48; n++) begin
      int wanted = (scaled || n == 0) ? int'(FORWARD) : -1;
      send_tcp(c, 1, c.next_seq[1], c.next_seq[0] + c.delta[0], c.window[1], TCP_ACK, 16'd1460, 2, wanted);
      c.next_seq[1] += 1460;
      if (n % 4 == 3)
        send_tcp(c, 0, c.next_seq[0], c.next_seq[1] + c.delta[1], c.window[0], TCP_ACK, 16'd0, 2,
                 scaled ? int'(FORWARD) : -1);
    end
    drain();
    record_read(c.index, result);
  endtask

  task reopen();
    nat_conn closing = new_conn(8'd6);
    nat_conn waiting = new_conn(8'd6);
    bit [3:0] result;

    closing.seed_state = ST_CLOSE;
    waiting.seed_state = ST_TIME_WAIT;
    install(closing, closing.seed_midstream());
    install(waiting, waiting.seed_midstream());
    send_tcp(waiting, 0, waiting.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(DROP_STATE));
    send_tcp(closing, 0, closing.next_seq[0], 0, 16'd64240, TCP_SYN, 16'd0, 2, int'(FORWARD), 1'b1, 4'd7);
    closing.next_seq[0] += 1;
    closing.window[0] = 16'd502;
    closing.window[1] = 16'd300;
    closing.shift[0] = 4'd7;
    closing.shift[1] = 4'd5;
    closing.scaled = 1'b1;
    closing.phase = 0;
    repeat (30) send_flow(closing, 2, int'(FORWARD));
    drain();
    record_read(closing.index, result);
    record_read(waiting.index, result);
  endtask

  // Sends one ACK with the acknowledgement given in the receiver's own numbering
  task send_ack(nat_conn c, bit dir, bit [31:0] seq, bit [31:0] ack_original, int wanted);
    send_tcp(c, dir, seq, ack_original + c.delta[!dir], c.window[dir], TCP_ACK, 16'd0, 2, wanted);
  endtask

  // Checks I to IV exactly on and one past each limit, with windows scaled up to 2^30.
  // The starting sequence numbers are set so that the check IV limit takes the given
  // pattern, which puts both values of every bit into the comparison.
  task window_wide();
    bit [31:0] patterns [6] = '{32'hAAAA_AAAB, 32'h5555_5556, 32'h0000_0000, 32'h8000_0000, 32'h7FFF_FFFF,
                                $urandom};
    bit [3:0] scales [6][2] = '{'{4'd14, 4'd14}, '{4'd12, 4'd9}, '{4'd0, 4'd0}, '{4'd7, 4'd14}, '{4'd14, 4'd3},
                                '{4'd1, 4'd0}};
    bit [3:0] result;

    for (int k = 0; k < 6; k++) begin
      nat_conn c = new_conn(8'd6);
      tracker_t t;
      bit [31:0] max_win [2], max_ack [2], limit;

      c.delta[0] = $urandom;
      c.delta[1] = $urandom;
      c.window[0] = 16'hFFFF - 16'($urandom_range(255));
      c.window[1] = 16'hFFFF - 16'($urandom_range(255));
      c.shift[1] = scales[k][1];

      // Pick both starting sequence numbers from the limit they lead to
      max_win[0] = {16'd0, c.window[0]} << scales[k][0];
      if (max_win[0] < 32'd64240) max_win[0] = 32'd64240;
      max_win[1] = {16'd0, c.window[1]} << scales[k][1];
      for (int d = 0; d < 2; d++) max_ack[d] = (max_win[d] > 32'd66000) ? max_win[d] : 32'd66000;
      c.next_seq[1] = patterns[k] + max_ack[0] - 1;
      c.next_seq[0] = ~patterns[k] + max_ack[1] - 1;
      c.acked = c.next_seq;

      install(c, c.seed_syn(16'd64240, 1'b1, scales[k][0]));
      repeat (3) send_flow(c, 2, int'(FORWARD));
      drain();

      for (int s = 0; s < 2; s++) begin
        bit r = !s;

        // checks III and IV
        t = unpack_tracker(model.record[c.index]);
        limit = t.seq_end[r] - ((t.max_win[s] > 32'd66000) ? t.max_win[s] : 32'd66000);
        if (s == 0 && limit != patterns[k]) fail($sformatf("check IV limit %h, the test aimed at %h", limit, patterns[k]));
        send_ack(c, s, t.seq_end[s], limit - 1, int'(DROP_WINDOW));
        send_ack(c, s, t.seq_end[s], limit, int'(FORWARD));
        send_ack(c, s, t.seq_end[s], t.seq_end[r] + 1, int'(DROP_WINDOW));
        send_ack(c, s, t.seq_end[s], t.seq_end[r], int'(FORWARD));
        drain();

        // check II
        t = unpack_tracker(model.record[c.index]);
        limit = t.seq_end[s] - t.max_win[r];
        send_ack(c, s, limit - 1, t.seq_end[r], int'(DROP_WINDOW));
        send_ack(c, s, limit, t.seq_end[r], int'(FORWARD));
        drain();

        // check I, which moves the sender's end up to its maximum
        t = unpack_tracker(model.record[c.index]);
        send_ack(c, s, t.max_end[s] + 1, t.seq_end[r], int'(DROP_WINDOW));
        send_ack(c, s, t.max_end[s], t.seq_end[r], int'(FORWARD));
        drain();

        // values half the sequence space away, judged by the model alone
        t = unpack_tracker(model.record[c.index]);
        send_ack(c, s, t.max_end[s] - 32'h8000_0000, t.seq_end[r], -1);
        send_ack(c, s, t.max_end[s] - 32'h7FFF_FFFF, t.seq_end[r], -1);
        send_ack(c, s, t.seq_end[s], t.seq_end[r] - 32'h8000_0000, -1);
        send_ack(c, s, t.seq_end[s], t.seq_end[r] + 32'h7FFF_FFFF, -1);
        drain();
      end
      record_read(c.index, result);
    end
  endtask

  task test_tracker();
    nat_conn other;
    state_sweep();
    $display("tracker: state sweep done at cycle %0d", bus.cycle);
    window_checks();
    window_limits();
    window_wide();
    $display("tracker: window checks done");
    scaled_bulk(1'b1);
    scaled_bulk(1'b0);
    $display("tracker: scaled bulk transfer done");
    reopen();

    // a non-TCP hit touches only the last-seen time
    other = new_conn(8'd17);
    install(other, other.seed_midstream());
    repeat (4) send_flow(other, 2, int'(FORWARD));
    drain();
    begin
      bit [3:0] result;
      record_read(other.index, result);
    end
    check_counters();
  endtask

  task test_deltas();
    nat_conn flows [$];
    bit [31:0] deltas [6][2] = '{'{32'h0001_0000, 32'hFFFF_EDCC}, '{32'hFFFF_FFFB, 32'h7FFF_FFFF},
                                 '{32'h8000_0000, 32'h8000_0000}, '{32'h0000_0001, 32'h0},
                                 '{32'h0, 32'hFFFF_FFFF}, '{32'h1234_5678, 32'h9ABC_DEF0}};
    bit [3:0] result;

    for (int i = 0; i < 6; i++) begin
      nat_conn c = new_conn(8'd6, i == 5);
      c.delta[0] = deltas[i][0];
      c.delta[1] = deltas[i][1];
      if (i == 1) c.next_seq[0] = 32'hFFFF_F000;
      if (i == 2) c.next_seq[1] = 32'hFFFF_FF00;
      if (i % 2 == 0) install_syn(c, i == 2);
      else install(c, c.seed_midstream());
      flows.push_back(c);
    end
    run_flows(flows, 600, 0, 1'b1, int'(FORWARD));
    drain();
    $display("deltas: 600 packets forwarded, no drops expected");

    // new deltas from firmware in a quiet moment
    foreach (flows[i]) begin
      flows[i].delta[0] += 32'h0000_0100;
      flows[i].delta[1] -= 32'h0000_0200;
      record_write(flows[i]);
    end
    run_flows(flows, 300, 0, 1'b0, int'(FORWARD));
    drain();

    // resets without ACK keep the acknowledgement field
    foreach (flows[i])
      send_tcp(flows[i], i % 2, flows[i].next_seq[i % 2], $urandom, 16'd0, TCP_RST, 16'd0, 2, int'(FORWARD));
    drain();
    foreach (flows[i]) if (i < 3) record_read(flows[i].index, result);
    check_counters();
  endtask

  task test_forwarding();
    nat_conn a = new_conn(8'd6, 1'b0, 0);
    nat_conn b = new_conn(8'd6, 1'b0, 0);
    nat_conn c = new_conn(8'd6, 1'b0, 1);
    nat_conn d, e;
    bit e_installed = 1'b0;
    bit [3:0] result;

    // tight windows make a stale record show as a drop
    foreach (a.window[i]) begin
      a.window[i] = 16'd3000;
      b.window[i] = 16'd3000;
      c.window[i] = 16'd5000;
    end
    install(a, a.seed_midstream());
    install(b, b.seed_midstream());
    install(c, c.seed_midstream());

    repeat (200) send_flow(a, 2, int'(FORWARD));
    $display("forwarding: back-to-back packets of one connection sent");
    repeat (100) begin
      send_flow(a, 2, int'(FORWARD));
      send_flow(b, 2, int'(FORWARD));
      send_flow(a, 2, int'(FORWARD));
      send_flow(c, 2 + $urandom_range(1), int'(FORWARD));
    end
    for (int gap = 3; gap <= 9; gap++) repeat (24) send_flow(a, gap, int'(FORWARD));
    drain();
    $display("forwarding: A1 B A2 pattern and gaps 3 to 9 done");

    // state changes read back after the forwarding window
    send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_FIN | TCP_ACK, 16'd0, 30, int'(FORWARD));
    a.next_seq[0] += 1;
    send_tcp(a, 1, a.next_seq[1], a.next_seq[0], a.window[1], TCP_ACK, 16'd0, 40);
    send_tcp(a, 1, a.next_seq[1], a.next_seq[0], a.window[1], TCP_FIN | TCP_ACK, 16'd0, 25);
    a.next_seq[1] += 1;
    send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_ACK, 16'd0, 60);
    send_tcp(a, 0, a.next_seq[0], a.next_seq[1], a.window[0], TCP_SYN, 16'd0, 30);
    send_tcp(b, 0, b.next_seq[0], b.next_seq[1], b.window[0], TCP_RST, 16'd0, 50, int'(FORWARD));
    send_tcp(b, 0, b.next_seq[0], b.next_seq[1], b.window[0], 8'd0, 16'd0, 2, int'(DROP_STATE));
    send_tcp(b, 1, b.next_seq[1], b.next_seq[0], b.window[1], TCP_SYN | TCP_ACK, 16'd0, 3);
    drain();
    record_read(a.index, result);
    record_read(b.index, result);

    // a packet right after an INSERT uses the seed
    d = new_conn(8'd6, 1'b0, 0);
    install_syn(d, 1'b1);
    repeat (40) send_flow(d, 2, int'(FORWARD));
    drain();

    // seed kept while other connections of its row run at line rate
    e = new_conn(8'd6, 1'b0, 0);
    fork
      begin
        install_syn(e, 1'b0);
        e_installed = 1'b1;
      end
      begin
        while (!e_installed) send_flow(d, 2);
        repeat (100) send_flow(d, 2);
      end
    join
    repeat (20) begin
      send_flow(e, 2, int'(FORWARD));
      send_flow(d, 2, int'(FORWARD));
    end
    drain();
    record_read(e.index, result);

    // random gaps over three connections of one row
    foreach (a.window[i]) d.window[i] = 16'd3000;
    for (int n = 0; n < 1500; n++) begin
      int pick = $urandom_range(2);
      send_flow(pick == 0 ? a : pick == 1 ? d : e, 2 + (($urandom_range(3) == 0) ? $urandom_range(5) : 0),
                int'(FORWARD));
    end
    drain();
    check_counters();
  endtask

  // DELETE ends 24 cycles after its last key table write. KEY1 probes at line rate
  // show that write. A probe reads the key table at the end of its cycle 2 and the
  // engine takes only edges without a lookup, so the write is on the edge between the
  // reads of the last probe that hits and the first that misses. Each DELETE gets one
  // CMD_STATUS read at another delay and phase, which sweeps the read across the end.
  task delete_timing();
    nat_conn c = new_conn(8'd17);
    int last_busy = -1000;
    int first_idle = 1000;

    for (int step = 0; step < 30; step++) begin
      longint arrivals [$];
      bit [1:0] verdicts [$];
      bit probing = 1'b1;
      bit watching = 1'b1;
      int first_miss = -1;
      int offset;

      install(c, c.seed_midstream());
      fork
        while (probing) send(make_beat0(c, 1), {8{$urandom}}, 2);
        while (watching) begin
          @(negedge bus.clk_core);
          if (bus.hdr_out_valid === 1'b1 && bus.hdr_out_first === 1'b1) begin
            arrivals.push_back(bus.cycle - LATENCY);
            verdicts.push_back(bus.hdr_out_verdict);
          end
        end
        begin
          core_step(8 + step % 5);
          early_read_delay = 5 + step / 5;
          remove(c);
          early_read_delay = -1;
          core_step(4);
          probing = 1'b0;
          drain();
          watching = 1'b0;
        end
      join

      // Find the write from the probes
      foreach (verdicts[i]) if (first_miss < 0 && verdicts[i] == MISS) first_miss = i;
      if (first_miss < 1) begin
        fail("DELETE probes show no change from hit to miss");
        continue;
      end
      foreach (verdicts[i])
        if (verdicts[i] != ((i < first_miss) ? FORWARD : MISS))
          fail($sformatf("probe of cycle %0d has verdict %0d around the DELETE", arrivals[i], verdicts[i]));
      if (arrivals[first_miss] - arrivals[first_miss - 1] != 2) begin
        fail("DELETE probes are not at line rate across the write");
        continue;
      end
      if (early_edge < 0) continue;

      // Judge the read
      offset = int'(early_edge - arrivals[first_miss] - 2);
      if (offset < 24) begin
        if (early_status[0] !== 1'b1) fail($sformatf("DELETE idle %0d cycles after its last key table write", offset));
        else if (offset > last_busy) last_busy = offset;
      end else begin
        if (early_status[0] !== 1'b0) fail($sformatf("DELETE busy %0d cycles after its last key table write", offset));
        else if (offset < first_idle) first_idle = offset;
      end
    end
    $display("engine: DELETE seen busy %0d and idle %0d cycles after its last key table write", last_busy, first_idle);
    if (last_busy < 18 || first_idle > 29) fail("the CMD_STATUS reads did not come close to the DELETE end");
  endtask

  task test_engine();
    nat_conn x, y, z, p, q;
    bit [3:0] result;
    bit [2:0] bad_codes [4] = '{3'd0, 3'd5, 3'd6, 3'd7};

    used_index[0] = 1'b1;
    used_index[511] = 1'b1;

    x = new_conn(8'd6);
    install(x, x.seed_midstream());
    repeat (6) send_flow(x, 2, int'(FORWARD));
    drain();
    install(x, x.seed_midstream(), RES_EXISTS);
    reg_check(REG_CMD);
    reg_check(REG_CONN);

    // one key already present: EXISTS, and the other key stays out
    p = new_conn(8'd17);
    p.addr[0] = x.addr[0];
    p.port[0] = x.port[0];
    p.proto = 8'd6;
    install(p, p.seed_midstream(), RES_EXISTS);
    send(make_beat0(p, 1), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
    drain();

    // delete, then lookup misses
    remove(x);
    send_flow(x, 2, int'(MISS));
    send(make_beat0(x, 1), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
    drain();
    remove(x, RES_NOTFOUND);

    // half present: NOTFOUND and the other key removed
    q = new_conn(8'd17);
    install(q, q.seed_midstream());
    q.addr[1][0] = ~q.addr[1][0];
    remove(q, RES_NOTFOUND);
    q.addr[1][0] = ~q.addr[1][0];
    send(make_beat0(q, 0), make_beat1(0, 0, 0, 0, 0), 2, int'(MISS));
    send(make_beat0(q, 1), make_beat1(0, 0, 0, 0, 0), 2, int'(FORWARD));
    drain();
    $display("engine: EXISTS, DELETE and NOTFOUND done");

    // reuse of one index with no packet in between
    y = new(x.index, 8'd6);
    install(y, y.seed_midstream());
    remove(y);
    z = new(x.index, 8'd6);
    z.delta[0] = $urandom;
    install_syn(z, 1'b1);
    repeat (30) send_flow(z, 2, int'(FORWARD));
    send_flow(y, 2, int'(MISS));
    drain();
    record_read(z.index, result);

    // record write moves the translation
    z.xlat_addr[0][0] = $urandom;
    z.xlat_port[1][1] = 16'($urandom);
    z.delta[1] = $urandom;
    record_write(z);
    repeat (20) send_flow(z, 3, int'(FORWARD));
    drain();
    record_read(z.index, result);

    // unknown opcodes, each after a command that ended OK
    foreach (bad_codes[i]) begin
      engine_command(OP_RECORD_READ, result);
      reg_check(REG_CMD_STATUS);
      engine_command(bad_codes[i], result);
      reg_check(REG_CMD);
      reg_check(REG_CMD_STATUS);
    end

    // commands back to back, with no register write between them
    begin
      bit [2:0] sequence_ops [10] = '{OP_RECORD_READ, OP_RECORD_READ, OP_RECORD_WRITE, 3'd7, OP_RECORD_WRITE,
                                      OP_RECORD_READ, OP_INSERT, OP_INSERT, 3'd0, OP_RECORD_READ};
      load_keys(z);
      foreach (sequence_ops[i]) engine_command(sequence_ops[i], result);
      remove(z);
      engine_command(OP_DELETE, result);
      engine_command(OP_INSERT, result);
      engine_command(OP_RECORD_READ, result);
      engine_command(OP_INSERT, result);
      repeat (6) send_flow(z, 2, int'(FORWARD));
      drain();
      engine_command(OP_RECORD_READ, result);
    end
    $display("engine: unknown opcodes and back-to-back commands done");

    // highest and lowest indices
    begin
      nat_conn top = new(9'd511, 8'd6);
      nat_conn bottom = new(9'd0, 8'd17);
      install(top, top.seed_midstream());
      install(bottom, bottom.seed_midstream());
      repeat (10) begin
        send_flow(top, 2, int'(FORWARD));
        send_flow(bottom, 2, int'(FORWARD));
      end
      drain();
      record_read(9'd511, result);
      record_read(9'd0, result);
      remove(top);
      remove(bottom);
      send_flow(top, 2, int'(MISS));
      send_flow(bottom, 2, int'(MISS));
      drain();
    end

    // traffic on other connections while commands run
    begin
      nat_conn busy_flows [$];
      for (int i = 0; i < 4; i++) begin
        nat_conn c = new_conn(8'd6);
        install(c, c.seed_midstream());
        busy_flows.push_back(c);
      end
      fork
        run_flows(busy_flows, 900, 10, 1'b1, int'(FORWARD));
        for (int i = 0; i < 6; i++) begin
          nat_conn c = new_conn(8'd17);
          install(c, c.seed_midstream());
          record_read(busy_flows[i % 4].index, result);
          remove(c);
        end
      join
      drain();
    end

    delete_timing();
    check_counters();
  endtask

  // Keys whose hashes are equal in every way
  function nat_conn collide(nat_conn base, bit dir, bit [8:0] change);
    nat_conn c = new_conn(base.proto);
    bit [103:0] key = base.key(dir);
    key[8:0] ^= change;
    key[89:81] ^= change;
    c.addr[0][0] = key[31:0];
    c.addr[0][1] = key[63:32];
    c.port[0][0] = key[79:64];
    c.port[0][1] = key[95:80];
    return c;
  endfunction

  // Keys that share only the way 0 and way 3 slots of the base key
  function nat_conn corner(nat_conn base, bit [8:0] change);
    nat_conn c = collide(base, 0, 9'd0);
    bit [103:0] key = base.key(0);
    key[8:0] ^= change;
    key[35:27] ^= change;
    c.addr[0][0] = key[31:0];
    c.addr[0][1] = key[63:32];
    if (slot_hash(0, 0, key) != slot_hash(0, 0, base.key(0)) || slot_hash(3, 0, key) != slot_hash(3, 0, base.key(0)) ||
        slot_hash(1, 0, key) == slot_hash(1, 0, base.key(0)))
      fail("corner key has the wrong slots");
    return c;
  endfunction

  // Key bits 71:0 that move a key to chosen slots in every way. The hash is linear
  // over GF(2), so the elimination of its 36 equations is done once and kept as the
  // row operations. Every way shares the key's parity, and ways 0 and 3 share two more
  // bits, so about one target set in 32 has a solution and the caller draws again.
  bit [107:0] solver_rows [36];
  int         solver_pivot [36];
  int         solver_rank = -1;

  function void solver_setup();
    bit [107:0] row;
    for (int w = 0; w < NUM_WAYS; w++)
      for (int b = 0; b < 9; b++) begin
        row = '0;
        for (int j = 0; j < 8; j++) row[9 * j + (b - (w * j + w) % 9 + 9) % 9] = 1'b1;
        row[72 + 9 * w + b] = 1'b1;
        solver_rows[9 * w + b] = row;
      end
    solver_rank = 0;
    for (int col = 0; col < 72 && solver_rank < 36; col++) begin
      int found = -1;
      for (int r = solver_rank; r < 36; r++) if (solver_rows[r][col]) begin
        found = r;
        break;
      end
      if (found < 0) continue;
      row = solver_rows[found];
      solver_rows[found] = solver_rows[solver_rank];
      solver_rows[solver_rank] = row;
      foreach (solver_rows[r]) if (r != solver_rank && solver_rows[r][col]) solver_rows[r] ^= row;
      solver_pivot[solver_rank] = col;
      solver_rank++;
    end
  endfunction

  function bit key_for_slots(inout bit [103:0] key, input bit tunnel, input int target [NUM_WAYS]);
    bit [35:0] error;
    if (solver_rank < 0) solver_setup();
    for (int w = 0; w < NUM_WAYS; w++) error[9 * w +: 9] = slot_hash(w, tunnel, key) ^ 9'(target[w]);
    for (int r = solver_rank; r < 36; r++) if (^(solver_rows[r][107:72] & error)) return 1'b0;
    for (int r = 0; r < solver_rank; r++) key[solver_pivot[r]] ^= ^(solver_rows[r][107:72] & error);
    for (int w = 0; w < NUM_WAYS; w++)
      if (slot_hash(w, tunnel, key) != 9'(target[w])) fail("key solver missed its target");
    return 1'b1;
  endfunction

  // A UDP connection whose two keys both fall in a small block of slots
  function nat_conn crowded_conn(int base [NUM_WAYS], int spread, bit [8:0] index);
    nat_conn c = new(index, 8'd17);
    for (int d = 0; d < 2; d++) begin
      bit [103:0] key;
      int target [NUM_WAYS];
      int tries = 0;
      do begin
        key = c.key(d);
        key[71:0] = {$urandom, $urandom, $urandom};
        foreach (target[w]) target[w] = base[w] ^ $urandom_range(spread - 1);
        tries++;
      end while (!key_for_slots(key, c.tunnel, target) && tries < 1000);
      if (tries >= 1000) fail("no key found for a crowded slot block");
      c.addr[d][0] = key[31:0];
      c.addr[d][1] = key[63:32];
      c.port[d][0] = key[79:64];
    end
    return c;
  endfunction

  // A victim that moves while its own packets run, and a KEY1 failure after a move for KEY0
  task eviction_chain();
    nat_conn base = new_conn(8'd6);
    nat_conn first = corner(base, 9'd1);
    nat_conn second = corner(base, 9'd2);
    nat_conn members [$];
    nat_conn pair = new_conn(8'd6);
    nat_conn single = new_conn(8'd6);
    nat_conn fifth = collide(base, 0, 9'd5);
    nat_conn sixth = collide(base, 0, 9'd6);
    bit done = 1'b0;
    int moved;

    install(first, first.seed_midstream());
    for (int i = 1; i <= 3; i++) begin
      nat_conn c = collide(base, 0, 9'(i));
      install(c, c.seed_midstream());
      members.push_back(c);
    end

    // KEY0 evicts the corner key, KEY1 finds no place
    pair.addr[0] = fifth.addr[0];
    pair.port[0] = fifth.port[0];
    pair.addr[1] = sixth.addr[0];
    pair.port[1] = sixth.port[0];
    moved = model.moves;
    fork
      begin
        install(pair, pair.seed_midstream(), RES_FULL);
        done = 1'b1;
      end
      while (!done) send_flow(first, 2, int'(FORWARD));
    join
    $display("cuckoo: KEY1 failed after %0d moves for KEY0", model.moves - moved);
    send(make_beat0(pair, 0), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
    send(make_beat0(pair, 1), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));

    // the way 0 slot is free again, then taken back by eviction
    install(second, second.seed_midstream());
    single.addr[0] = fifth.addr[0];
    single.port[0] = fifth.port[0];
    done = 1'b0;
    moved = model.moves;
    fork
      begin
        install(single, single.seed_midstream(), RES_OK);
        done = 1'b1;
      end
      while (!done) begin
        send_flow(second, 2, int'(FORWARD));
        send_flow(first, 2, int'(FORWARD));
      end
    join
    $display("cuckoo: eviction moved %0d keys", model.moves - moved);
    repeat (2) foreach (members[i]) send_flow(members[i], 2, int'(FORWARD));
    repeat (4) send_flow(single, 2, int'(FORWARD));
    drain();
    remove(single);
    remove(first);
    install(first, first.seed_midstream());
    repeat (4) send_flow(first, 2, int'(FORWARD));
    drain();
  endtask

  // Sends one packet in each direction of a connection
  task probe(nat_conn c, int wanted);
    for (int d = 0; d < 2; d++) send(make_beat0(c, d), {8{$urandom}}, 2, wanted);
  endtask

  // Fills a block of spread slots in every way, so that INSERTs run long eviction
  // chains, revisits and the victim limit. With traffic, the installed connections
  // run while the engine moves their keys and competes for the key table.
  // When chasing, each INSERT is the candidate that the model shows moving the most
  // victims, which reaches the 8-victim limit on a nearly full block.
  task crowded_block(int spread, int count, bit traffic, bit chase = 1'b0);
    int base [NUM_WAYS];
    nat_conn members [$];
    nat_conn outside [$];
    int moved = model.moves;
    int full = 0;
    int longest_chains = 0;

    // Take the block from a real key, because the slots of one key share their parity
    begin
      bit [103:0] seed_key = {$urandom, $urandom, $urandom, $urandom};
      foreach (base[w]) base[w] = slot_hash(w, 1'b0, seed_key);
    end
    for (int n = 0; n < count; n++) begin
      bit [8:0] index = free_index();
      nat_conn c = crowded_conn(base, spread, index);
      bit done = 1'b0;

      // Pick the candidate with the longest chain
      if (chase) begin
        int best = -2;
        for (int i = 0; i < 24; i++) begin
          nat_conn candidate = (i == 0) ? c : crowded_conn(base, spread, index);
          bit tunnels [2] = '{candidate.tunnel, candidate.tunnel};
          bit [103:0] keys [2] = '{candidate.key(0), candidate.key(1)};
          int path = model.trial_insert(tunnels, keys);
          if (path > best) begin
            best = path;
            c = candidate;
          end
        end
        if (best == MAX_VICTIMS) longest_chains++;
      end

      // Install, with the members running at line rate when asked
      fork
        begin
          install(c, c.seed_midstream(), -1);
          done = 1'b1;
        end
        if (traffic && members.size() > 0)
          while (!done) send_flow(members[$urandom_range(members.size() - 1)], 2 + $urandom_range(1), int'(FORWARD));
      join
      if (model.last_result == RES_OK) members.push_back(c);
      else begin
        outside.push_back(c);
        full++;
      end

      // Every key must still be found after the moves
      if (n % 4 == 3 || n == count - 1) begin
        foreach (members[i]) probe(members[i], int'(FORWARD));
        foreach (outside[i]) probe(outside[i], int'(MISS));
      end else begin
        probe(c, (model.last_result == RES_OK) ? int'(FORWARD) : int'(MISS));
      end
      drain();

      // Open a hole now and then so later INSERTs find a place at the end of a chain
      if (n % 4 == 3 && members.size() > 2) begin
        int pick = $urandom_range(members.size() - 1);
        remove(members[pick]);
        outside.push_back(members[pick]);
        members.delete(pick);
      end
    end
    $display("cuckoo: block of %0d slots per way, %0d installed, %0d FULL, %0d keys moved, %0d chains of %0d victims, longest path %0d, %0d limit and %0d revisit failures",
             spread, members.size(), full, model.moves - moved, longest_chains, MAX_VICTIMS,
             model.longest_path, model.limit_fails, model.revisit_fails);
  endtask

  task test_cuckoo();
    nat_conn base = new_conn(8'd6);
    nat_conn family [$];
    nat_conn dense [$];
    bit [3:0] result;

    // fill one slot in every way, then FULL for either key
    for (int i = 1; i <= 4; i++) family.push_back(collide(base, 0, 9'(i)));
    foreach (family[i]) begin
      if (slot_hash(1, 0, family[i].key(0)) != slot_hash(1, 0, base.key(0))) fail("collision key differs");
      install(family[i], family[i].seed_midstream());
    end
    begin
      nat_conn fifth = collide(base, 0, 9'd5);
      nat_conn sixth = new_conn(8'd6);
      nat_conn swapped = collide(base, 0, 9'd6);
      install(fifth, fifth.seed_midstream(), RES_FULL);
      // KEY0 fits and KEY1 does not
      sixth.addr[1] = swapped.addr[0];
      sixth.port[1] = swapped.port[0];
      install(sixth, sixth.seed_midstream(), RES_FULL);
      send_flow(fifth, 2, int'(MISS));
      send(make_beat0(sixth, 0), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
      send(make_beat0(sixth, 1), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
      foreach (family[i]) repeat (2) send_flow(family[i], 2, int'(FORWARD));
      drain();
    end
    $display("cuckoo: FULL cases done, %0d keys in the model table", model.occupancy());
    eviction_chain();
    crowded_block(8, 24, 1'b0);
    crowded_block(32, 110, 1'b1, 1'b1);

    // a dense region where placement needs eviction chains
    for (int i = 0; i < 72; i++) begin
      nat_conn c = new_conn(8'd17);
      bit [103:0] key0 = base.key(1);
      bit [103:0] key1 = base.key(1);
      key0[8:0] ^= 9'(i % 8);
      key0[17:9] ^= 9'(i / 8);
      key1[8:0] ^= 9'(i / 9);
      key1[17:9] ^= 9'(16 + i % 9);
      c.addr[0][0] = key0[31:0];
      c.addr[1][0] = key1[31:0];
      c.addr[0][1] = key0[63:32];
      c.addr[1][1] = key1[63:32];
      c.port[0][0] = key0[79:64];
      c.port[1][0] = key1[79:64];
      c.port[0][1] = key0[95:80];
      c.port[1][1] = key1[95:80];
      c.proto = key0[103:96];
      install(c, c.seed_midstream(), -1);
      if (model.last_result == RES_OK) dense.push_back(c);
    end
    $display("cuckoo: %0d of 72 dense connections installed, %0d keys in the table, %0d keys moved",
             dense.size(), model.occupancy(), model.moves);
    foreach (dense[i]) repeat (2) send_flow(dense[i], 2, int'(FORWARD));
    foreach (family[i]) send_flow(family[i], 2, int'(FORWARD));
    drain();

    // removals open holes, then the table is refilled
    for (int i = 0; i < dense.size(); i += 3) remove(dense[i]);
    for (int i = 0; i < dense.size(); i += 3) install(dense[i], dense[i].seed_midstream());
    foreach (dense[i]) send_flow(dense[i], 2, int'(FORWARD));
    drain();
  endtask

  task test_record_read();
    nat_conn row [$];
    nat_conn target, pending, late;
    bit [3:0] result;

    for (int i = 0; i < 6; i++) begin
      nat_conn c = new_conn(i < 3 ? 8'd6 : 8'd17, 1'b0, 1);
      install(c, c.seed_midstream());
      row.push_back(c);
    end
    target = row[0];
    repeat (10) send_flow(target, 2, int'(FORWARD));
    drain();

    // line rate on one row for longer than the bound
    fork
      run_flows(row, 2400, 0);
      begin
        fabric_step(50);
        record_read(target.index, result);
        $display("record_read: under line rate the command ended %0d at cycle %0d", result, bus.cycle);
      end
    join
    drain();

    // the command completes once the link leaves a slot free
    fork
      run_flows(row, 400, 0);
      begin
        fabric_step(40);
        record_read(target.index, result);
        if (result != RES_OK) fail("RECORD_READ did not complete after the traffic stopped");
      end
    join
    drain();

    // a seed that no free bus.cycle releases keeps the next INSERT waiting
    pending = new_conn(8'd6, 1'b0, 1);
    late = new_conn(8'd6, 1'b0, 1);
    fork
      run_flows(row, 2600, 0);
      begin
        fabric_step(30);
        install_syn(pending, 1'b0);
        install(late, late.seed_midstream());
        $display("record_read: INSERT behind a pending seed ended %0d at cycle %0d", model.last_result, bus.cycle);
      end
    join
    repeat (10) send_flow(pending, 2, int'(FORWARD));
    repeat (4) send_flow(late, 2, (model.last_result == RES_OK) ? int'(FORWARD) : int'(MISS));
    drain();
    record_read(pending.index, result);
    $display("record_read: %0d commands ended BUSY", busy_outcomes);
    check_counters();
  endtask

  task test_rewrite();
    nat_conn udp = new_conn(8'd17);
    nat_conn zero = new_conn(8'd17);
    nat_conn tunnel = new_conn(8'd6, 1'b1);
    nat_conn tunnel_udp = new_conn(8'd17, 1'b1);
    nat_conn icmp = new_conn(8'd1);
    nat_conn gre = new_conn(8'd47, 1'b1);
    nat_conn plain;
    bit [255:0] beat0, beat1;

    install(udp, udp.seed_midstream());
    install(zero, zero.seed_midstream());
    install(tunnel, tunnel.seed_midstream());
    install(tunnel_udp, tunnel_udp.seed_midstream());
    install(icmp, icmp.seed_midstream());
    install(gre, gre.seed_midstream());

    repeat (20) begin
      send_flow(udp, 2, int'(FORWARD));
      send_flow(tunnel, 2, int'(FORWARD));
      send_flow(tunnel_udp, 2, int'(FORWARD));
      send_flow(icmp, 2, int'(FORWARD));
      send_flow(gre, 3, int'(FORWARD));
    end

    // UDP checksum 0 stays 0
    repeat (6) begin
      bit dir = $urandom_range(1);
      beat0 = make_beat0(zero, dir);
      beat1 = {8{$urandom}};
      beat1[127:112] = 16'h0000;
      send(beat0, beat1, 2, int'(FORWARD));
    end

    // UDP results of 0 are sent as FFFF
    for (int dir = 0; dir < 2; dir++) begin
      outcome_t probe;
      beat0 = make_beat0(udp, dir);
      beat1 = {8{$urandom}};
      beat1[127:112] = 16'h1234;
      probe = evaluate(beat0, beat1, 1'b1, '{1'b1, 1'b0, udp.key(dir), udp.index, 1'(dir)},
                       {256'd0, udp.columns()}, 0);
      // pick the checksum whose update folds to zero
      beat1[127:112] = fold({48'd0, 16'h1234} + {48'd0, ~probe.beat1[127:112]});
      send(beat0, beat1, 2, int'(FORWARD));
    end

    // tunnel flag must match, so the inner tuple alone misses
    plain = new(tunnel.index, 8'd6, 1'b0);
    plain.addr = tunnel.addr;
    plain.port = tunnel.port;
    send(make_beat0(plain, 0), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
    send(make_beat0(plain, 1), make_beat1(0, 0, 0, TCP_ACK, 0), 2, int'(MISS));
    drain();
    $display("rewrite: UDP, tunnel and other protocols done");

    // lookup disabled
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL);
    core_step(8);
    repeat (10) send_flow(udp, 2, int'(MISS));
    repeat (10) send_flow(tunnel_udp, 2, int'(MISS));
    drain();
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_CTRL);
    core_step(8);
    repeat (10) send_flow(udp, 2, int'(FORWARD));
    repeat (10) send_flow(tunnel_udp, 3, int'(FORWARD));
    repeat (10) send_flow(tunnel, 2, int'(FORWARD));
    drain();
    check_counters();
  endtask

  // Transfers of a core reset window, each either ERROR or performed before the reset
  task ahb_during_core_reset(realtime pin_fall);
    bit error;
    bit [31:0] data;
    repeat (3) begin
      realtime start = $realtime;
      ahb_write(REG_KEY0_SRC, 32'hDEAD_0000 | 32'($urandom_range(255)), error);
      if (!error && start > pin_fall + 8.0 && !bus.rst_core_n) fail("AHB write performed while the core is in reset");
      ahb_read(REG_CTRL, data, error);
      if (!error && start > pin_fall + 8.0 && !bus.rst_core_n) fail("AHB read answered while the core is in reset");
    end
  endtask

  // Core resets in scan mode, where the pin resets the core with no synchronizer
  task scan_mode_reset(nat_conn flows [$]);
    bit [31:0] data;

    // Enter scan mode with scan_en low and registers away from their reset values
    core_step(4);
    bus.scan_mode = 1'b1;
    core_step(4);
    reg_write(REG_TIME_DIV, 32'd4321);
    reg_write(REG_KEY0_SRC, 32'h0BAD_F00D);

    // a quiet reset after a MISS, so the verdict output has to return to 0
    send_miss();
    drain();
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    #(bus.period_ns / 2.0);
    bus.rst_core_n = 1'b1;
    #0.01;
    if (bus.core_ready !== 1'b1) fail("core_ready did not rise with the reset pin in scan mode");
    wait (bus.ready_seen);
    fabric_step(6);
    reg_check(REG_TIME_DIV);
    reg_check(REG_KEY0_SRC);
    reg_check(REG_CTRL);
    reg_read(REG_STATUS, data);
    if (data !== 32'h1) fail($sformatf("STATUS reads %h during the clear after a scan mode reset", data));
    core_step(300);

    // a reset with packets in flight, which must not leave the block
    fork
      run_flows(flows, 40, 20);
      begin
        core_step(50);
        bus.rst_core_n = 1'b0;
        bus.ready_seen = 1'b0;
      end
    join
    core_step(20);
    bus.rst_core_n = 1'b1;
    wait (bus.ready_seen);
    foreach (flows[i]) send_flow(flows[i], 2, int'(MISS));
    drain();
    core_step(300);
    bus.scan_mode = 1'b0;
    core_step(4);
    $display("reset_core: scan mode resets done at cycle %0d", bus.cycle);
  endtask

  task test_reset_core();
    nat_conn flows [$];
    bit [3:0] result;
    bit [31:0] data;
    bit error;
    realtime pin_fall;

    for (int i = 0; i < 6; i++) begin
      nat_conn c = new_conn(8'd17);
      install(c, c.seed_midstream());
      flows.push_back(c);
    end
    reg_write(REG_TIME_DIV, 32'd1000);
    reg_write(REG_CTRL, 32'h1);

    // reset in mid-traffic, with AHB transfers inside it
    fork
      run_flows(flows, 200, 10);
      begin
        core_step(150);
        pin_fall = $realtime;
        bus.rst_core_n = 1'b0;
        bus.ready_seen = 1'b0;
      end
      begin
        wait (bus.rst_core_n == 1'b0);
        fabric_step();
        ahb_during_core_reset(pin_fall);
      end
    join
    #(20.0);
    bus.rst_core_n = 1'b1;
    wait (bus.ready_seen);
    core_step();
    $display("reset_core: released at cycle %0d", bus.release_cycle);

    // the first fabric cycles after release: ERROR for at most 4 cycles, then performed
    begin
      int attempt = 0;
      do begin
        realtime start = $realtime;
        attempt++;
        ahb_write(REG_KEY1_SRC, 32'hA000_0000 + attempt, error);
        if (error && start > bus.release_time + 10.0) fail("ERROR more than 4 fabric cycles after core_ready rose");
      end while (error && attempt < 20);
      void'(model.reg_write(REG_KEY1_SRC, 32'hA000_0000 + attempt));
      $display("reset_core: first AHB write performed on attempt %0d", attempt);
    end
    reg_read(REG_STATUS, data);
    if (data !== 32'h1) fail($sformatf("STATUS reads %h during the clear", data));
    foreach (model.key_reg[i]) reg_check(REG_KEY0_SRC + 12'(4 * i));
    reg_check(REG_CTRL);
    reg_check(REG_TIME_DIV);
    reg_check(REG_CMD);
    reg_check(REG_CMD_STATUS);
    reg_check(REG_CONN);
    check_counters();
    core_step(300);
    reg_read(REG_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS reads %h after the clear", data));
    foreach (flows[i]) send_flow(flows[i], 2, int'(MISS));
    drain();
    scan_mode_reset(flows);

    // a header in the first bus.cycle with bus.core_ready high
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    @(posedge bus.clk_core);
    #0.02;
    bus.rst_core_n = 1'b1;
    #0.03;
    while (bus.core_ready !== 1'b1) core_step();
    send(make_beat0(flows[0], 0), make_beat1(0, 0, 0, 0, 0), 2, int'(MISS));
    drain();
    if (bus.out_count == 0) fail("no output seen");

    // pin rising just before an edge, with a header split across the release
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    @(negedge bus.clk_core);
    #(bus.period_ns / 2.0 - 0.02);
    bus.rst_core_n = 1'b1;
    #0.07;
    bus.hdr_in_valid = 1'b1;
    bus.hdr_in_first = 1'b1;
    bus.hdr_in_data = make_beat0(flows[1], 0);
    core_step();
    bus.hdr_in_first = 1'b0;
    bus.hdr_in_data = make_beat1(0, 0, 0, 0, 0);
    core_step();
    idle_inputs();
    core_step(4);
    send(make_beat0(flows[2], 1), make_beat1(0, 0, 0, 0, 0), 3, int'(MISS));
    drain();

    // pin rising just after an edge, header split the same way
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    @(posedge bus.clk_core);
    #0.02;
    bus.rst_core_n = 1'b1;
    #0.03;
    bus.hdr_in_valid = 1'b1;
    bus.hdr_in_first = 1'b1;
    bus.hdr_in_data = make_beat0(flows[3], 0);
    core_step();
    bus.hdr_in_first = 1'b0;
    bus.hdr_in_data = make_beat1(0, 0, 0, 0, 0);
    core_step();
    bus.hdr_in_first = 1'b1;
    bus.hdr_in_data = make_beat0(flows[4], 1);
    core_step();
    bus.hdr_in_first = 1'b0;
    bus.hdr_in_data = make_beat1(0, 0, 0, 0, 0);
    core_step();
    idle_inputs();
    drain();
    $display("reset_core: %0d headers split across a release edge", bus.split_seen);
    core_step(300);

    // a core reset pulse while an INSERT is open, then its retry
    begin
      nat_conn c = new_conn(8'd6);
      reg_write_changed(REG_CONN, {23'd0, c.index});
      load_keys(c);
      load_record({c.seed_midstream(), c.columns()});
      fork
        begin
          ahb_write(REG_CMD, {29'd0, OP_INSERT}, error);
          $display("reset_core: INSERT write around the reset answered %s", error ? "ERROR" : "OKAY");
        end
        begin
          fabric_step(1);
          bus.rst_core_n = 1'b0;
          bus.ready_seen = 1'b0;
        end
      join
      #(10.0);
      bus.rst_core_n = 1'b1;
      wait (bus.ready_seen);
      fabric_step(6);
      reg_check(REG_CMD_STATUS);
      reg_check(REG_CMD);
      reg_check(REG_KEY0_SRC);
      core_step(300);
      reg_check(REG_CMD_STATUS);
      send(make_beat0(c, 0), make_beat1(0, 0, 0, 0, 0), 2, int'(MISS));
      send(make_beat0(c, 1), make_beat1(0, 0, 0, 0, 0), 2, int'(MISS));
      send({8{32'h0}}, {8{32'h0}}, 2, int'(MISS));
      drain();
      install(c, c.seed_midstream());
      remove(c);
      install(c, c.seed_midstream());
      repeat (10) send_flow(c, 2, int'(FORWARD));
      drain();
    end
    check_counters();
  endtask

  task test_reset_fabric();
    nat_conn flows [$];
    nat_conn c;
    bit [31:0] data, previous;
    bit error, aborted;
    bit [3:0] result;

    for (int i = 0; i < 4; i++) begin
      nat_conn f = new_conn(8'd6);
      install(f, f.seed_midstream());
      flows.push_back(f);
    end
    reg_write(REG_TIME_DIV, 32'h0000_4321);
    model.time_known = 1'b0;

    // fabric reset during traffic and during an open write
    fork
      run_flows(flows, 600, 10, 1'b1, int'(FORWARD));
      begin
        fabric_step(20);
        fork
          ahb_transfer(1'b1, REG_KEY0_SRC, 32'h5A5A_1234, 3'd2, data, error, aborted);
          begin
            @(negedge bus.clk_fabric);
            @(posedge bus.clk_fabric);
            #0.1;
            bus.rst_fabric_n = 1'b0;
          end
        join
        $display("reset_fabric: open write %s", aborted ? "cut by the reset" : "completed");
        repeat (3) begin
          @(negedge bus.clk_fabric);
          if (bus.ahb_hreadyout !== 1'b1 || bus.ahb_hresp !== 1'b0) fail("slave not ready and OKAY in fabric reset");
        end
        // a transfer while in reset is ignored
        fabric_step();
        bus.ahb_hsel = 1'b1;
        bus.ahb_htrans = 2'b10;
        bus.ahb_hwrite = 1'b1;
        bus.ahb_haddr = REG_CONN;
        bus.ahb_hsize = 3'd2;
        fabric_step();
        bus.ahb_htrans = 2'b00;
        bus.ahb_hwdata = 32'h0000_0155;
        fabric_step();
        bus.ahb_hsel = 1'b0;
        @(negedge bus.clk_fabric);
        if (bus.ahb_hreadyout !== 1'b1 || bus.ahb_hresp !== 1'b0) fail("slave not ready and OKAY in fabric reset");
        fabric_step();
        bus.rst_fabric_n = 1'b1;
        // a transfer in the first fabric bus.cycle after release
        reg_read(REG_KEY0_SRC, data);
        if (data !== 32'h5A5A_1234 && data !== model.reg_value(REG_KEY0_SRC))
          fail($sformatf("KEY0_SRC reads %h after the cut write", data));
        void'(model.reg_write(REG_KEY0_SRC, data));
        reg_check(REG_CONN);
        reg_check(REG_TIME_DIV);
        reg_check(REG_CTRL);
      end
    join
    drain();
    check_counters();

    // a fabric reset cuts an INSERT write, which runs once or not at all
    c = new_conn(8'd17);
    engine_command(3'd7, result);
    reg_write_changed(REG_CONN, {23'd0, c.index});
    load_keys(c);
    load_record({c.seed_midstream(), c.columns()});
    fork
      ahb_transfer(1'b1, REG_CMD, {29'd0, OP_INSERT}, 3'd2, data, error, aborted);
      begin
        fabric_step();
        bus.rst_fabric_n = 1'b0;
      end
    join
    fabric_step(2);
    bus.rst_fabric_n = 1'b1;
    core_step(100);
    reg_read(REG_CMD_STATUS, data);
    $display("reset_fabric: CMD_STATUS %h after the cut INSERT", data);
    if (data[0] !== 1'b0) fail("engine still busy after the cut INSERT");
    if (data[7:4] == RES_OK) begin
      void'(model.reg_write(REG_CMD, {29'd0, OP_INSERT}));
      void'(model.start_command(bus.cycle));
      model.finish_command(RES_OK, bus.cycle);
      repeat (6) send_flow(c, 2, int'(FORWARD));
      install(c, c.seed_midstream(), RES_EXISTS);
    end else begin
      if (data !== model.reg_value(REG_CMD_STATUS))
        fail($sformatf("CMD_STATUS %h after an INSERT that did not run", data));
      repeat (6) send_flow(c, 2, int'(MISS));
      install(c, c.seed_midstream());
      repeat (6) send_flow(c, 2, int'(FORWARD));
    end
    drain();
    check_counters();
  endtask

  task test_clear();
    nat_conn old_flows [$];
    nat_conn early;
    nat_conn base;
    longint issue_cycle;
    bit [31:0] data;
    bit [3:0] result;
    bit error;

    // keys in every way before the reset
    base = new_conn(8'd6);
    for (int i = 1; i <= NUM_WAYS; i++) begin
      nat_conn c = collide(base, 0, 9'(i));
      install(c, c.seed_midstream());
      old_flows.push_back(c);
    end
    for (int i = 0; i < 8; i++) begin
      nat_conn c = new_conn(8'd17);
      install(c, c.seed_midstream());
      old_flows.push_back(c);
    end
    foreach (old_flows[i]) send_flow(old_flows[i], 2, int'(FORWARD));
    drain();

    // reset, with an INSERT written during the clear
    early = new_conn(8'd17);
    foreach (early.xlat_addr[d, e]) begin
      early.xlat_addr[d][e] = '0;
      early.xlat_port[d][e] = '0;
    end
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    bus.rst_core_n = 1'b1;
    wait (bus.ready_seen);
    fork
      begin
        reg_write_after_release(REG_CONN, {23'd0, early.index});
        reg_read(REG_STATUS, data);
        if (data !== 32'h1) fail($sformatf("STATUS reads %h early in the clear", data));
        load_keys(early);
        load_record({early.seed_midstream(), early.columns()});
        issue_cycle = bus.cycle;
        engine_command(OP_INSERT, result);
        $display("clear: INSERT written during the clear at cycle %0d ended at cycle %0d, release at cycle %0d",
                 issue_cycle, bus.cycle, bus.release_cycle);
        if (bus.cycle - bus.release_cycle < 256) fail("INSERT ended before the clear");
      end
      begin
        core_step(2);
        repeat (150) begin
          send_flow(old_flows[$urandom_range(old_flows.size() - 1)], 2, int'(MISS));
          send_flow(early, 2);
        end
      end
    join
    drain();
    reg_read(REG_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS reads %h after the clear", data));
    foreach (old_flows[i]) send_flow(old_flows[i], 2, int'(MISS));
    repeat (4) send_flow(early, 2, int'(FORWARD));
    drain();
    $display("clear: stale keys miss after the reset");

    // every way again
    foreach (old_flows[i]) if (i < NUM_WAYS) install(old_flows[i], old_flows[i].seed_midstream());
    foreach (old_flows[i]) send_flow(old_flows[i], 2, (i < NUM_WAYS) ? int'(FORWARD) : int'(MISS));
    drain();
    check_counters();
  endtask

  task test_ahb();
    bit [11:0] rw_addresses [$];
    bit [11:0] unmapped [8] = '{12'h01C, 12'h088, 12'h08C, 12'h090, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    bit [31:0] data;
    bit error, aborted;
    bit [3:0] result;

    // reset values
    $display("ahb: reset values");
    for (int address = 0; address < 12'h090; address += 4) reg_check(12'(address));
    reg_read(REG_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS reads %h after the clear", data));

    // read and write with every bit
    rw_addresses = '{REG_CTRL, REG_TIME_DIV, REG_CONN};
    for (int i = 0; i < 8; i++) rw_addresses.push_back(REG_KEY0_SRC + 12'(4 * i));
    for (int i = 0; i < 16; i++) rw_addresses.push_back(REG_REC0 + 12'(4 * i));
    foreach (rw_addresses[i]) begin
      reg_write(rw_addresses[i], 32'hFFFF_FFFF);
      reg_check(rw_addresses[i]);
      reg_write(rw_addresses[i], 32'h0000_0000);
      reg_check(rw_addresses[i]);
      reg_write(rw_addresses[i], $urandom);
      reg_check(rw_addresses[i]);
    end
    for (int address = 0; address < 12'h090; address += 4) if (address != REG_TIME) reg_check(12'(address));

    // read-only registers ignore writes
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CMD_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_TIME, 32'hFFFF_FFFF);
    reg_check(REG_CMD_STATUS);
    reg_read(REG_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS reads %h after a write", data));

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
      reg_check(unmapped[i] & 12'h0FF);
    end
    for (int address = 0; address < 12'h090; address += 4) if (address != REG_TIME) reg_check(12'(address));
    $display("ahb: read and write, reserved bits and unmapped addresses done");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1'b1, REG_CONN, 32'h0000_0077, 3'(size), data, error, aborted);
      if (!error) fail($sformatf("write of size %0d did not get ERROR", size));
      ahb_transfer(1'b0, REG_CONN, 0, 3'(size), data, error, aborted);
      if (!error) fail($sformatf("read of size %0d did not get ERROR", size));
    end
    reg_check(REG_CONN);

    // counters clear on any write
    reg_write(REG_CTRL, 32'h1);
    begin
      nat_conn c = new_conn(8'd6);
      install(c, c.seed_midstream());
      repeat (5) send_tcp(c, 0, 0, 0, 0, 8'd0, 0, 2, int'(DROP_STATE));
      send_tcp(c, 0, c.next_seq[0], c.next_seq[1], 16'd1000, TCP_ACK, 16'd0, 2, int'(FORWARD));
      repeat (3) send_tcp(c, 0, c.next_seq[0] + 32'h4000_0000, c.next_seq[1], 16'd1000, TCP_ACK, 16'd0, 2,
                          int'(DROP_WINDOW));
      drain();
      check_counters();
      reg_write(REG_DROP_STATE, 32'h1);
      check_counters();
      reg_write(REG_DROP_WINDOW, 32'h0);
      check_counters();
    end

    // engine registers ignore writes while a command waits for the clear
    bus.rst_core_n = 1'b0;
    bus.ready_seen = 1'b0;
    core_step(12);
    bus.rst_core_n = 1'b1;
    wait (bus.ready_seen);
    reg_write_after_release(REG_TIME_DIV, 32'd199);
    model.time_known = 1'b1;
    reg_write(REG_CONN, 32'd17);
    begin
      bit [3:0] predicted;
      longint issue = bus.cycle;
      bit [31:0] status;
      ahb_write(REG_CMD, {29'd0, OP_RECORD_WRITE}, error);
      if (error) fail("CMD write during the clear got ERROR");
      void'(model.reg_write(REG_CMD, {29'd0, OP_RECORD_WRITE}));
      predicted = model.start_command(issue);
      reg_read(REG_CMD_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("CMD_STATUS reads %h while the command waits", status));
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b11) fail($sformatf("STATUS reads %h while the command waits", status));
      reg_write(REG_CMD, {29'd0, OP_DELETE});
      reg_write(REG_CONN, 32'd99);
      reg_write(REG_KEY0_SRC, 32'h1111_2222);
      reg_write(REG_KEY1_SRC + 12'hC, 32'h1FF);
      reg_write(REG_REC0 + 12'h3C, 32'h3333_4444);
      reg_write(REG_REC0, 32'h5555_6666);
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CTRL, 32'h1);
      reg_check(REG_CMD);
      reg_check(REG_CONN);
      reg_check(REG_KEY0_SRC);
      reg_check(REG_KEY1_SRC + 12'hC);
      reg_check(REG_REC0 + 12'h3C);
      poll_command(status);
      if (status[7:4] != predicted) fail($sformatf("command during the clear ended %0d", status[7:4]));
      if (bus.cycle - bus.release_cycle < 256) fail("command ended before the clear");
      model.finish_command(status[7:4], bus.cycle);
      reg_check(REG_CMD_STATUS);
      reg_read(REG_STATUS, status);
      if (status !== 32'h0) fail($sformatf("STATUS reads %h after the command", status));
    end
    for (int address = 0; address < 12'h090; address += 4) if (address != REG_TIME) reg_check(12'(address));

    // TIME follows the prescaler
    repeat (6) begin
      longint started = bus.cycle;
      bit [31:0] value;
      reg_read(REG_TIME, value);
      if (value[31:16] != 0 || value[15:0] < model.time_at(started - 4) || value[15:0] > model.time_at(bus.cycle + 4))
        fail($sformatf("TIME reads %0d between cycles %0d and %0d", value, started - bus.release_cycle,
                       bus.cycle - bus.release_cycle));
      core_step(350);
    end
    $display("ahb: TIME reads %0d at cycle %0d after the release", model.time_at(bus.cycle), bus.cycle - bus.release_cycle);
  endtask

  task run(string name);
    test_name = name;
    if (test_name == "tracker" || test_name == "deltas" || test_name == "forwarding") time_div = 299;
    if (test_name == "engine") time_div = 97;
    if (test_name == "cuckoo") time_div = 150;
    if (test_name == "record_read") time_div = 1023;
    $display("%s: start, clk_core period %0.3f ns", test_name, bus.period_ns);
    start_run();
    case (test_name)
      "workload":     test_workload();
      "tracker":      test_tracker();
      "deltas":       test_deltas();
      "forwarding":   test_forwarding();
      "engine":       test_engine();
      "cuckoo":       test_cuckoo();
      "record_read":  test_record_read();
      "rewrite":      test_rewrite();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "clear":        test_clear();
      "ahb":          test_ahb();
      default:        fail({"unknown test ", test_name});
    endcase
    drain();
  endtask

endclass

// Autoharp-NAT testbench

`timescale 1ns/1ps

`include "nat_tb_pkg.sv"
`include "nat_tb_tests.sv"

module autoharp_nat_tb;
  import nat_ref_model_pkg::*;
  import nat_tb_pkg::*;

  nat_tb_if bus ();
  nat_driver drive = new(bus);
  nat_ref_model model = new();
  nat_tests tests = new(bus, drive, model);

  // Clocks

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", bus.period_ns));
    high = $floor(bus.period_ns * 500.0) / 1000.0;
    forever begin
      #(bus.period_ns - high) bus.clk_core = 1'b1;
      #(high) bus.clk_core = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #1.0 bus.clk_fabric = ~bus.clk_fabric;
  end

  // Copy core_ready into the interface in a process of its own. In scan mode the pin
  // follows rst_core_n through logic alone, and Verilator does not settle that path
  // from one interface signal to another. The clock edge refreshes it at start-up.
  wire core_ready_pin;

  always @(core_ready_pin or posedge bus.clk_core) bus.core_ready <= core_ready_pin;

  // Drive the design's inputs from copies made by processes of this module, in the same
  // time step. Verilator evaluates netlist logic fed only by interface signals written from
  // class code just once, at start-up, while it follows these copies. The clocks are
  // written in this module already and stay on the interface.
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         hdr_in_valid;
  logic         hdr_in_first;
  logic [255:0] hdr_in_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;

  always begin rst_core_n = bus.rst_core_n; @(bus.rst_core_n); end
  always begin rst_fabric_n = bus.rst_fabric_n; @(bus.rst_fabric_n); end
  always begin hdr_in_valid = bus.hdr_in_valid; @(bus.hdr_in_valid); end
  always begin hdr_in_first = bus.hdr_in_first; @(bus.hdr_in_first); end
  always begin hdr_in_data = bus.hdr_in_data; @(bus.hdr_in_data); end
  always begin ahb_hsel = bus.ahb_hsel; @(bus.ahb_hsel); end
  always begin ahb_haddr = bus.ahb_haddr; @(bus.ahb_haddr); end
  always begin ahb_htrans = bus.ahb_htrans; @(bus.ahb_htrans); end
  always begin ahb_hwrite = bus.ahb_hwrite; @(bus.ahb_hwrite); end
  always begin ahb_hsize = bus.ahb_hsize; @(bus.ahb_hsize); end
  always begin ahb_hburst = bus.ahb_hburst; @(bus.ahb_hburst); end
  always begin ahb_hprot = bus.ahb_hprot; @(bus.ahb_hprot); end
  always begin ahb_hwdata = bus.ahb_hwdata; @(bus.ahb_hwdata); end
  always begin scan_en = bus.scan_en; @(bus.scan_en); end
  always begin scan_mode = bus.scan_mode; @(bus.scan_mode); end
  always begin scan_in = bus.scan_in; @(bus.scan_in); end

  // Design

  autoharp_nat dut (
    .clk_core(bus.clk_core),
    .clk_fabric(bus.clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .core_ready(core_ready_pin),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_first(hdr_in_first),
    .hdr_in_data(hdr_in_data),
    .hdr_out_valid(bus.hdr_out_valid),
    .hdr_out_first(bus.hdr_out_first),
    .hdr_out_data(bus.hdr_out_data),
    .hdr_out_verdict(bus.hdr_out_verdict),
    .hdr_out_conn(bus.hdr_out_conn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(bus.ahb_hready),
    .ahb_hreadyout(bus.ahb_hreadyout),
    .ahb_hresp(bus.ahb_hresp),
    .ahb_hrdata(bus.ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // Run control

  string test_name = "workload";

  function automatic void fail(string message);
    drive.fail(message);
  endfunction

  task automatic finish_run();
    if (bus.errors == 0) begin
      $display("%s: done at cycle %0d", test_name, bus.cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bus.errors);
      $error("%s failed with %0d errors", test_name, bus.errors);
    end
    $finish;
  endtask

  // Watchdog and error limit
  initial begin
    real limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog expired after %0.1f us", limit_us));
      end
      wait (bus.errors >= MAX_ERRORS);
    join_any
    finish_run();
  end

  // Cycle count and reset tracking

  int edges_in_reset = 0;
  int edges_since_rise = 0;

  always @(posedge bus.clk_core) begin
    bus.cycle <= bus.cycle + 1;
    if (!bus.rst_core_n) begin
      edges_in_reset <= edges_in_reset + 1;
      edges_since_rise <= 0;
    end else begin
      edges_in_reset <= 0;
      if (edges_since_rise < 1000) edges_since_rise <= edges_since_rise + 1;
    end
  end

  always @(negedge bus.rst_core_n) begin
    #0.01;
    if (bus.armed && bus.core_ready !== 1'b0) fail("core_ready did not fall with the reset pin");
  end

  // Input monitor

  typedef struct {
    bit [255:0] beat0;
    bit [255:0] beat1;
    longint     arrival;
    int         wanted;
  } packet_t;

  packet_t    in_flight [$];
  bit         beat0_held = 1'b0;
  bit [255:0] held_beat0;
  longint     held_cycle;
  int         held_expect;
  bit         ready_last = 1'b0;

  always @(negedge bus.clk_core) begin
    if (!bus.armed || !bus.rst_core_n) begin
      beat0_held = 1'b0;
      ready_last = 1'b0;
    end else begin
      if (bus.hdr_in_valid && !bus.hdr_in_first && !beat0_held && bus.core_ready && !ready_last) bus.split_seen++;
      if (beat0_held && bus.hdr_in_valid && !bus.hdr_in_first)
        in_flight.push_back('{held_beat0, bus.hdr_in_data, held_cycle, held_expect});
      beat0_held = bus.hdr_in_valid && bus.hdr_in_first && bus.core_ready === 1'b1;
      if (beat0_held) begin
        held_beat0 = bus.hdr_in_data;
        held_cycle = bus.cycle;
        held_expect = bus.in_expect;
      end
      ready_last = bus.core_ready;
    end
  end

  // Output monitor and scoreboard

  outcome_t candidates [$];
  bit       beat1_due = 1'b0;
  packet_t  current;

  function automatic string describe(outcome_t o);
    return $sformatf("verdict %0d conn %0d beat0 %h beat1 %h", o.verdict, o.conn, o.beat0, o.beat1);
  endfunction

  function automatic void check_beat0();
    outcome_t kept [$];
    current = in_flight.pop_front();
    model.predict(current.beat0, current.beat1, current.arrival, candidates);
    if (bus.hdr_out_valid !== 1'b1 || bus.hdr_out_first !== 1'b1) begin
      fail($sformatf("no beat 0 at latency %0d for the packet of cycle %0d", LATENCY, current.arrival));
      candidates = candidates[0:0];
      return;
    end
    foreach (candidates[i])
      if (bus.hdr_out_verdict === candidates[i].verdict && bus.hdr_out_conn === candidates[i].conn &&
          bus.hdr_out_data === candidates[i].beat0)
        kept.push_back(candidates[i]);
    if (kept.size() == 0) begin
      fail($sformatf("beat 0 of the packet of cycle %0d: got verdict %0d conn %0d data %h, expected %s",
                     current.arrival, bus.hdr_out_verdict, bus.hdr_out_conn, bus.hdr_out_data,
                     describe(candidates[0])));
      candidates = candidates[0:0];
    end else candidates = kept;
  endfunction

  function automatic void check_beat1();
    outcome_t kept [$];
    outcome_t chosen;
    if (bus.hdr_out_valid !== 1'b1 || bus.hdr_out_first !== 1'b0) begin
      fail($sformatf("no beat 1 for the packet of cycle %0d", current.arrival));
    end else begin
      foreach (candidates[i])
        if (bus.hdr_out_verdict === candidates[i].verdict && bus.hdr_out_conn === candidates[i].conn &&
            bus.hdr_out_data === candidates[i].beat1)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        fail($sformatf("beat 1 of the packet of cycle %0d: got verdict %0d conn %0d data %h, expected %h",
                       current.arrival, bus.hdr_out_verdict, bus.hdr_out_conn, bus.hdr_out_data,
                       candidates[0].beat1));
      else candidates = kept;
    end
    chosen = candidates[0];
    if (current.wanted >= 0 && chosen.verdict != current.wanted)
      fail($sformatf("packet of cycle %0d has verdict %0d, the test expects %0d", current.arrival,
                     chosen.verdict, current.wanted));
    model.commit(chosen, current.arrival);
    bus.verdict_count[chosen.verdict]++;
    bus.out_count++;
    if (current.arrival >= bus.segment_first_arrival && current.arrival <= bus.segment_last_arrival) begin
      if (bus.segment_count == 0) bus.segment_first_out = bus.cycle - 1;
      bus.segment_count++;
      bus.segment_last_out = bus.cycle;
    end
  endfunction

  // Egress hold between beats
  bit         beat_left = 1'b0;
  bit [255:0] last_data;
  bit [1:0]   last_verdict;
  bit [8:0]   last_conn;

  function automatic void check_idle_outputs();
    if (bus.hdr_out_valid === 1'b1) begin
      beat_left = 1'b1;
      last_data = bus.hdr_out_data;
      last_verdict = bus.hdr_out_verdict;
      last_conn = bus.hdr_out_conn;
    end else if (!beat_left) begin
      if (bus.hdr_out_verdict !== 2'd0 || bus.hdr_out_first !== 1'b0)
        fail($sformatf("hdr_out_verdict %b and hdr_out_first %b before the first beat after reset",
                       bus.hdr_out_verdict, bus.hdr_out_first));
    end else if (bus.hdr_out_data !== last_data || bus.hdr_out_verdict !== last_verdict ||
                 bus.hdr_out_conn !== last_conn) begin
      fail($sformatf("header outputs changed between beats: verdict %0d conn %0d data %h, last beat verdict %0d conn %0d data %h",
                     bus.hdr_out_verdict, bus.hdr_out_conn, bus.hdr_out_data, last_verdict, last_conn, last_data));
      last_data = bus.hdr_out_data;
      last_verdict = bus.hdr_out_verdict;
      last_conn = bus.hdr_out_conn;
    end
  endfunction

  always @(negedge bus.clk_core) begin
    if (!bus.armed) begin
    end else if (!bus.rst_core_n) begin
      if (edges_in_reset > 0) begin
        if (bus.hdr_out_valid !== 1'b0) fail("hdr_out_valid high in core reset");
        if (bus.hdr_out_first !== 1'b0) fail("hdr_out_first high in core reset");
        if (bus.hdr_out_verdict !== 2'd0) fail($sformatf("hdr_out_verdict is %b in core reset", bus.hdr_out_verdict));
        beat_left = 1'b0;
      end
      if (bus.core_ready !== 1'b0) fail("core_ready high in core reset");
      in_flight.delete();
      beat1_due = 1'b0;
    end else begin
      // In scan mode the synchronizer is bypassed, so core_ready follows the pin at once
      if (bus.scan_mode === 1'b1) begin
        if (bus.core_ready !== 1'b1) fail("core_ready low in scan mode with the reset pin high");
      end else begin
        if (edges_since_rise >= 2 && bus.core_ready !== 1'b1) fail("core_ready low two edges after the reset pin rose");
        if (edges_since_rise == 0 && bus.core_ready !== 1'b0) fail("core_ready high before a clk_core edge");
      end
      check_idle_outputs();
      if (bus.core_ready === 1'b1 && !bus.ready_seen) begin
        bus.ready_seen = 1'b1;
        bus.release_cycle = bus.cycle;
        bus.release_time = $realtime;
        model.core_reset(bus.cycle);
      end

      if (beat1_due) begin
        beat1_due = 1'b0;
        check_beat1();
      end else if (in_flight.size() > 0 && in_flight[0].arrival + LATENCY == bus.cycle) begin
        check_beat0();
        beat1_due = 1'b1;
      end else begin
        if (bus.hdr_out_valid !== 1'b0) fail($sformatf("hdr_out_valid is %b with no packet due", bus.hdr_out_valid));
        if (in_flight.size() > 0 && in_flight[0].arrival + LATENCY < bus.cycle) begin
          fail($sformatf("packet of cycle %0d never left", in_flight[0].arrival));
          void'(in_flight.pop_front());
        end
      end
      model.retire_windows(bus.cycle);
    end
  end

  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    tests.run(test_name);
    finish_run();
  end

endmodule

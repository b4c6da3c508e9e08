// Autoharp-NAT testbench traffic

interface nat_tb_if;
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         core_ready;
  logic         hdr_in_valid = 1'b0;
  logic         hdr_in_first = 1'b0;
  logic [255:0] hdr_in_data = '0;
  logic         hdr_out_valid;
  logic         hdr_out_first;
  logic [255:0] hdr_out_data;
  logic [1:0]   hdr_out_verdict;
  logic [8:0]   hdr_out_conn;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  int           errors = 0;
  int           in_expect = -1;
  real          period_ns = 0.833;

  // run state shared by the monitors and the runs
  longint       cycle = 0;
  bit           armed = 1'b0;
  bit           ready_seen = 1'b0;
  longint       release_cycle = 0;
  realtime      release_time = 0;
  int           split_seen = 0;
  int           out_count = 0;
  int           verdict_count [4] = '{0, 0, 0, 0};

  // sustained segment for the throughput figure
  longint       segment_first_arrival = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       segment_last_arrival = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       segment_first_out = -1;
  longint       segment_last_out = -1;
  int           segment_count = 0;
  realtime      last_core_edge = 0;
  realtime      last_fabric_edge = 0;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  always @(posedge clk_core) last_core_edge = $realtime;
  always @(posedge clk_fabric) last_fabric_edge = $realtime;
endinterface

package nat_tb_pkg;
  import nat_ref_model_pkg::*;

  localparam int LATENCY = 13;
  localparam int MAX_ERRORS = 30;

  // One installed connection as firmware sees it
  class nat_conn;
    bit [8:0]   index;
    bit         tunnel;
    bit [7:0]   proto;
    bit [31:0]  addr [2][2];
    bit [15:0]  port [2][2];
    bit [31:0]  xlat_addr [2][2];
    bit [15:0]  xlat_port [2][2];
    bit [31:0]  delta [2];
    bit [3:0]   seed_state;

    // TCP endpoints in their own numbering
    bit [31:0]  next_seq [2];
    bit [31:0]  acked [2];
    bit [15:0]  window [2];
    bit [3:0]   shift [2];
    bit         scaled;
    bit [31:0]  outstanding [2];
    int         phase;

    function new(bit [8:0] index, bit [7:0] proto, bit tunnel = 1'b0);
      this.index = index;
      this.proto = proto;
      this.tunnel = tunnel;
      for (int d = 0; d < 2; d++) begin
        for (int e = 0; e < 2; e++) begin
          addr[d][e] = $urandom;
          xlat_addr[d][e] = $urandom;
          port[d][e] = (proto == 6 || proto == 17) ? 16'($urandom) : 16'd0;
          xlat_port[d][e] = 16'($urandom);
        end
        delta[d] = '0;
        next_seq[d] = $urandom;
        acked[d] = next_seq[d];
        window[d] = 16'd65535;
        shift[d] = '0;
        outstanding[d] = '0;
      end
      scaled = 1'b0;
      seed_state = ST_ESTABLISHED;
      phase = 3;
    endfunction

    function bit [31:0] receive_limit(bit dir);
      return scaled ? ({16'd0, window[dir]} << shift[dir]) : {16'd0, window[dir]};
    endfunction

    function bit [103:0] key(bit dir);
      return {proto, port[dir][1], port[dir][0], addr[dir][1], addr[dir][0]};
    endfunction

    // Columns 0 and 1
    function bit [255:0] columns();
      bit [255:0] value;
      for (int d = 0; d < 2; d++)
        value[128*d +: 128] = {delta[d], xlat_port[d][1], xlat_port[d][0], xlat_addr[d][1],
                               xlat_addr[d][0]};
      return value;
    endfunction

    // Seed for a connection picked up in mid-stream
    function bit [255:0] seed_midstream();
      tracker_t t = '0;
      t.state = seed_state;
      phase = 3;
      return pack_tracker('0, t) >> 256;
    endfunction

    // Seed for a connection whose SYN went to the slow path
    function bit [255:0] seed_syn(bit [15:0] syn_window, bit scale_option, bit [3:0] scale);
      tracker_t t = '0;
      t.state = ST_SYN_SENT;
      t.seq_end[0] = next_seq[0] + 1;
      t.max_end[0] = next_seq[0] + 1;
      t.max_win[0] = (syn_window == 0) ? 32'd1 : {16'd0, syn_window};
      t.scale[0] = scale;
      t.known[0] = scale_option;
      next_seq[0] += 1;
      shift[0] = scale;
      scaled = scale_option;
      phase = 0;
      return pack_tracker('0, t) >> 256;
    endfunction
  endclass

  // Header beats

  function automatic bit [255:0] make_beat0(nat_conn c, bit dir);
    bit [255:0] beat0 = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat0[208] = c.tunnel;
    if (c.tunnel) begin
      beat0[95:64]   = c.addr[dir][0];
      beat0[127:96]  = c.addr[dir][1];
      beat0[175:160] = c.port[dir][0];
      beat0[191:176] = c.port[dir][1];
      beat0[207:200] = c.proto;
      beat0[199:192] = 8'd17;
    end else begin
      beat0[31:0]    = c.addr[dir][0];
      beat0[63:32]   = c.addr[dir][1];
      beat0[143:128] = c.port[dir][0];
      beat0[159:144] = c.port[dir][1];
      beat0[199:192] = c.proto;
    end
    return beat0;
  endfunction

  function automatic bit [255:0] make_beat1(bit [31:0] seq, bit [31:0] ack, bit [15:0] window,
                                            bit [7:0] flags, bit [15:0] length,
                                            bit scale_option = 1'b0, bit [3:0] scale = 4'd0);
    bit [255:0] beat1 = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat1[31:0]    = seq;
    beat1[63:32]   = ack;
    beat1[79:64]   = window;
    beat1[87:80]   = flags;
    beat1[91:88]   = scale;
    beat1[92]      = scale_option;
    beat1[111:96]  = length;
    return beat1;
  endfunction

  // A packet that matches no key, with a random protocol mix
  function automatic void make_miss(output bit [255:0] beat0, output bit [255:0] beat1);
    beat0 = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat1 = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    case ($urandom_range(2))
      0: beat0[199:192] = 8'd6;
      1: beat0[199:192] = 8'd17;
      default: ;
    endcase
  endfunction

  // Next segment of a well-behaved flow; returns the sender direction
  function automatic bit next_segment(nat_conn c, output bit [255:0] beat0, output bit [255:0] beat1);
    bit dir;
    bit [7:0] flags;
    bit [15:0] length;
    bit [31:0] ack;
    bit [31:0] limit;

    if (c.proto != 6) begin
      dir = $urandom_range(1);
      beat0 = make_beat0(c, dir);
      beat1 = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      return dir;
    end

    // handshake of a slow-path SYN: SYN-ACK, then the originator's ACK
    if (c.phase == 0) begin
      dir = 1'b1;
      flags = TCP_SYN | TCP_ACK;
      beat0 = make_beat0(c, dir);
      beat1 = make_beat1(c.next_seq[1], c.next_seq[0] + c.delta[0], c.window[1], flags, 16'd0,
                         c.scaled, c.shift[1]);
      c.next_seq[1] += 1;
      c.acked[0] = c.next_seq[0];
      c.phase = 1;
      return dir;
    end
    if (c.phase == 1 || c.phase == 2) begin
      dir = (c.phase == 2);
      flags = TCP_ACK;
      c.phase++;
      length = 16'd0;
    end else begin
      // send data while the receiver's window has room for it
      dir = $urandom_range(1);
      if (c.outstanding[dir] + 1460 > c.receive_limit(!dir) / 2) dir = !dir;
      limit = c.receive_limit(!dir) / 2;
      flags = TCP_ACK | (($urandom_range(3) == 0) ? TCP_PSH : 8'd0);
      length = ($urandom_range(3) == 0) ? 16'd0 : 16'($urandom_range(1460, 1));
      if (c.outstanding[dir] + length > limit) length = 16'd0;
    end

    ack = c.next_seq[!dir] + c.delta[!dir];
    beat0 = make_beat0(c, dir);
    beat1 = make_beat1(c.next_seq[dir], ack, c.window[dir], flags, length);
    c.next_seq[dir] += length;
    c.outstanding[dir] += length;
    c.outstanding[!dir] = '0;
    return dir;
  endfunction

  // Pin-level header and AHB drivers
  class nat_driver;
    virtual nat_tb_if bus;

    function new(virtual nat_tb_if bus);
      this.bus = bus;
    endfunction

    function void fail(string message);
      bus.errors++;
      if (bus.errors <= MAX_ERRORS) $display("[%0t] ERROR %s", $time, message);
    endfunction

    task core_step(int count = 1);
      repeat (count) @(posedge bus.clk_core);
      #0.05;
    endtask

    task fabric_step(int count = 1);
      repeat (count) @(posedge bus.clk_fabric);
      #0.1;
    endtask

    task idle_inputs();
      bus.hdr_in_valid = 1'b0;
      bus.hdr_in_first = 1'($urandom);
      bus.hdr_in_data = {8{$urandom}};
    endtask

    // Moves to the next drive point unless already on one
    task align_core();
      realtime since = $realtime - bus.last_core_edge;
      if (since < 0.04 || since > 0.06) core_step();
    endtask

    // Drives one packet and leaves after gap cycles
    task send(bit [255:0] beat0, bit [255:0] beat1, int gap = 2, int wanted = -1);
      align_core();
      bus.hdr_in_valid = 1'b1;
      bus.hdr_in_first = 1'b1;
      bus.hdr_in_data = beat0;
      bus.in_expect = wanted;
      core_step();
      bus.hdr_in_first = 1'b0;
      bus.hdr_in_data = beat1;
      core_step();
      idle_inputs();
      if (gap > 2) core_step(gap - 2);
    endtask

    // One transfer from a fabric drive point; aborted when the fabric reset cuts it
    task ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                      input bit [2:0] size, output bit [31:0] rdata, output bit error,
                      output bit aborted);
      bit ready, response, error_first;
      int waits = 0;
      realtime since = $realtime - bus.last_fabric_edge;

      if (since < 0.09 || since > 0.11) fabric_step();
      bus.ahb_hsel = 1'b1;
      bus.ahb_htrans = 2'b10;
      bus.ahb_haddr = address;
      bus.ahb_hwrite = write;
      bus.ahb_hsize = size;
      bus.ahb_hburst = 3'($urandom);
      bus.ahb_hprot = 4'($urandom);
      bus.ahb_hwdata = ~data;
      @(negedge bus.clk_fabric);
      if (bus.rst_fabric_n && (bus.ahb_hreadyout !== 1'b1 || bus.ahb_hresp !== 1'b0))
        fail("slave not ready and OKAY in an idle cycle");
      fabric_step();

      // data phase with an idle address phase beside it
      bus.ahb_hsel = 1'($urandom);
      bus.ahb_htrans = 2'b00;
      bus.ahb_haddr = 12'($urandom);
      bus.ahb_hwrite = 1'($urandom);
      bus.ahb_hwdata = data;
      error_first = 1'b0;
      aborted = 1'b0;
      rdata = '0;
      response = 1'b0;
      forever begin
        @(negedge bus.clk_fabric);
        if (!bus.rst_fabric_n) begin
          aborted = 1'b1;
          fabric_step();
          break;
        end
        ready = bus.ahb_hreadyout;
        response = bus.ahb_hresp;
        rdata = bus.ahb_hrdata;
        if (error_first && !(ready === 1'b1 && response === 1'b1)) fail("ERROR response without its second cycle");
        if (ready === 1'b1 && response === 1'b1 && !error_first) fail("ERROR response without its first cycle");
        if (ready === 1'b0 && response === 1'b1) error_first = 1'b1;
        if (ready !== 1'b1 && ready !== 1'b0) fail("hreadyout unknown");
        fabric_step();
        if (ready === 1'b1) break;
        waits++;
        if (waits > 400) begin
          fail($sformatf("transfer to %h waits more than 400 fabric cycles", address));
          break;
        end
      end
      error = response;
      bus.ahb_hsel = 1'b0;
    endtask

  endclass

endpackage

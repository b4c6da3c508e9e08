// Header latency testbench

`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int LATENCY = 13;
  localparam int MAX_HEADERS = 1024;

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
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  // Clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // The fabric side stays idle, since every header is a MISS without configuration.
  autoharp_nat dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .core_ready     (core_ready),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_first   (hdr_in_first),
    .hdr_in_data    (hdr_in_data),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_first  (hdr_out_first),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_verdict(hdr_out_verdict),
    .hdr_out_conn   (hdr_out_conn),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Link monitor
  int core_cycle = 0;
  int arrival [MAX_HEADERS];
  bit departed [MAX_HEADERS];
  int accepted = 0;
  int measured = 0;
  int off_latency = 0;
  int unexpected = 0;
  int bad_beat1 = 0;
  bit beat1_due = 1'b0;
  int beat1_header;

  initial begin
    for (int header = 0; header < MAX_HEADERS; header++) begin
      arrival[header] = -1;
      departed[header] = 1'b0;
    end
  end

  // Header tags
  // Each header carries its number in the opaque bits of both beats (beat 0 bits
  // 223:209, beat 1 bits 255:241), which pass unchanged for every verdict, so an
  // output beat is matched to its input without relying on the order.
  logic [14:0] in_tag;
  logic [14:0] out_tag;
  logic [14:0] out_beat1_tag;

  assign in_tag = hdr_in_data[223:209];
  assign out_tag = hdr_out_data[223:209];
  assign out_beat1_tag = hdr_out_data[255:241];

  int header;

  // Sample the pins before each core edge updates them
  always @(posedge clk_core) begin
    core_cycle++;

    // Record every accepted beat 0
    if (hdr_in_valid === 1'b1 && hdr_in_first === 1'b1 && core_ready === 1'b1) begin
      header = in_tag;
      arrival[header] = core_cycle;
      accepted++;
    end

    // Check that beat 1 follows beat 0 with the same tag
    if (beat1_due) begin
      beat1_due = 1'b0;
      if (hdr_out_valid !== 1'b1 || hdr_out_first !== 1'b0 || out_beat1_tag !== 15'(beat1_header)) begin
        bad_beat1++;
        if (bad_beat1 <= 10) begin
          $display("latency: no beat 1 of header %0d in cycle %0d", beat1_header, core_cycle);
        end
      end
    end else if (hdr_out_valid === 1'b1 && hdr_out_first !== 1'b1) begin
      bad_beat1++;
      if (bad_beat1 <= 10) begin
        $display("latency: beat 1 without beat 0 in cycle %0d", core_cycle);
      end
    end

    // Measure every beat 0 that leaves
    if (hdr_out_valid === 1'b1 && hdr_out_first === 1'b1) begin
      header = out_tag;
      if ($isunknown(out_tag) || header >= MAX_HEADERS || arrival[header] < 0 || departed[header]) begin
        unexpected++;
        if (unexpected <= 10) begin
          $display("latency: unexpected beat 0 with tag %h in cycle %0d", out_tag, core_cycle);
        end
      end else begin
        departed[header] = 1'b1;
        measured++;
        if (core_cycle - arrival[header] != LATENCY) begin
          off_latency++;
        end
        $display("header %0d in %0d out %0d latency %0d", header, arrival[header], core_cycle,
                 core_cycle - arrival[header]);
      end
      beat1_due = 1'b1;
      beat1_header = header;
    end
  end

  // Header driver
  int sent = 0;

  task automatic drive_beat(logic valid, logic first, logic [255:0] data);
    @(posedge clk_core);
    #0.05;
    hdr_in_valid = valid;
    hdr_in_first = first;
    hdr_in_data = data;
  endtask

  task automatic idle_link(int cycles);
    repeat (cycles) begin
      drive_beat(1'b0, 1'b0, {8{$urandom}});
    end
  endtask

  task automatic send_header();
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat0 = {8{$urandom}};
    beat1 = {8{$urandom}};
    beat0[223:209] = 15'(sent);
    beat1[255:241] = 15'(sent);
    sent++;
    drive_beat(1'b1, 1'b1, beat0);
    drive_beat(1'b1, 1'b0, beat1);
  endtask

  // Send a beat 1 with no beat 0 before it, which the block must discard
  task automatic send_orphan_beat();
    drive_beat(1'b1, 1'b0, {8{$urandom}});
  endtask

  // Send headers with a random gap after each, odd gaps moving the phase
  task automatic send_with_gaps(int headers);
    int gap;
    repeat (headers) begin
      send_header();
      case ($urandom % 8)
        0, 1, 2: gap = 0;
        3, 4: gap = 1;
        5: gap = 2 + $urandom % 5;
        6: gap = 20;
        default: begin
          send_orphan_beat();
          gap = $urandom % 3;
        end
      endcase
      idle_link(gap);
    end
  endtask

  // Stimulus
  initial begin
    $display("latency: both resets asserted");
    repeat (8) @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;

    // Send across the core reset release, ignored until core_ready rises
    fork
      repeat (12) send_header();
      begin
        repeat (12) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b1;
        $display("latency: core reset released at core cycle %0d", core_cycle);
      end
    join
    $display("latency: core_ready is %b at core cycle %0d, %0d headers accepted", core_ready, core_cycle,
             accepted);

    // Back-to-back, with gaps, then back-to-back again
    repeat (150) send_header();
    idle_link(1);
    send_with_gaps(200);
    repeat (100) send_header();
    idle_link(LATENCY + 20);

    report();
    $finish;
  end

  // Results
  task automatic report();
    int lost;
    lost = 0;
    for (int index = 0; index < sent; index++) begin
      if (arrival[index] >= 0 && !departed[index]) begin
        lost++;
        if (lost <= 10) begin
          $display("latency: header %0d accepted in cycle %0d never left", index, arrival[index]);
        end
      end
    end
    $display("latency: %0d headers off %0d cycles", off_latency, LATENCY);
    $display("latency: finished, %0d sent, %0d accepted, %0d measured, %0d lost, %0d unexpected, %0d bad beat 1",
             sent, accepted, measured, lost, unexpected, bad_beat1);
  endtask

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FAIL timeout simulation did not finish by 20 us");
    $finish;
  end

endmodule

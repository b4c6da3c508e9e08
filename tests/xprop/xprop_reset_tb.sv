// Four-state reset testbench

`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int CONTROL_OUTPUTS = 7;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TIME_DIV = 12'h008;
  localparam logic [11:0] TIME = 12'h00C;
  localparam logic [11:0] CMD = 12'h010;
  localparam logic [11:0] CMD_STATUS = 12'h014;
  localparam logic [11:0] CONN = 12'h018;
  localparam logic [11:0] KEY0_SRC = 12'h020;
  localparam logic [11:0] KEY1_SRC = 12'h030;
  localparam logic [11:0] REC0 = 12'h040;
  localparam logic [11:0] DROP_WINDOW_CNT = 12'h080;
  localparam logic [11:0] DROP_STATE_CNT = 12'h084;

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
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // Control outputs under watch
  string output_names [CONTROL_OUTPUTS] = '{"core_ready", "hdr_out_valid", "hdr_out_first",
                                            "hdr_out_verdict", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int    checked [CONTROL_OUTPUTS];
  int    unknown [CONTROL_OUTPUTS];
  int    first_unknown [CONTROL_OUTPUTS];
  bit    checking = 1'b0;
  int    core_cycle = 0;
  int    fabric_cycle = 0;

  string domains [CONTROL_OUTPUTS] = '{"core", "core", "core", "core", "fabric", "fabric", "core"};

  function automatic void sample(int index, logic [8:0] value, int cycle);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
        $display("xprop: %s is %b in %s cycle %0d", output_names[index], value, domains[index], cycle);
      end
      unknown[index]++;
    end
  endfunction

  // Sample core outputs before each core edge updates them
  always @(posedge clk_core) begin
    core_cycle++;
    if (checking) begin
      sample(0, 9'(core_ready), core_cycle);
      sample(1, 9'(hdr_out_valid), core_cycle);
      sample(2, 9'(hdr_out_first), core_cycle);
      sample(3, 9'(hdr_out_verdict), core_cycle);
      sample(6, scan_out, core_cycle);
    end
  end

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (checking) begin
      sample(4, 9'(ahb_hreadyout), fabric_cycle);
      sample(5, 9'(ahb_hresp), fabric_cycle);
    end
  end

  // Header traffic counts
  int packets_in = 0;
  int packets_out = 0;
  int verdicts [4];

  always @(posedge clk_core) begin
    if (checking && hdr_out_valid === 1'b1 && hdr_out_first === 1'b1) begin
      packets_out++;
      if (!$isunknown(hdr_out_verdict)) begin
        verdicts[hdr_out_verdict]++;
      end
    end
  end

  // Header driver
  logic [31:0] conn_src = 32'h0a00_0001;
  logic [31:0] conn_dst = 32'hc0a8_0102;
  logic [15:0] conn_sport = 16'd40000;
  logic [15:0] conn_dport = 16'd443;
  logic [31:0] conn_seq [2] = '{32'h1000_0000, 32'h7000_0000};

  task automatic send_beat(logic first, logic [255:0] data);
    @(posedge clk_core);
    #0.05;
    hdr_in_valid = 1'b1;
    hdr_in_first = first;
    hdr_in_data = data;
  endtask

  task automatic idle_link(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      #0.05;
      hdr_in_valid = 1'b0;
      hdr_in_first = 1'b0;
      hdr_in_data = {8{$urandom}};
    end
  endtask

  task automatic send_packet(logic [255:0] beat0, logic [255:0] beat1);
    send_beat(1'b1, beat0);
    send_beat(1'b0, beat1);
    packets_in++;
  endtask

  // Send a TCP segment of the inserted connection, flags as given
  task automatic send_conn_packet(bit direction, logic [7:0] flags);
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat0 = {8{$urandom}};
    beat0[31:0] = direction ? conn_dst : conn_src;
    beat0[63:32] = direction ? conn_src : conn_dst;
    beat0[143:128] = direction ? conn_dport : conn_sport;
    beat0[159:144] = direction ? conn_sport : conn_dport;
    beat0[199:192] = 8'd6;
    beat0[208] = 1'b0;
    beat1 = {8{$urandom}};
    beat1[31:0] = conn_seq[direction];
    beat1[63:32] = conn_seq[!direction];
    beat1[79:64] = 16'd65535;
    beat1[87:80] = flags;
    beat1[92] = 1'b0;
    beat1[111:96] = 16'd100;
    conn_seq[direction] += 100;
    send_packet(beat0, beat1);
  endtask

  task automatic send_random_packet();
    send_packet({8{$urandom}}, {8{$urandom}});
  endtask

  // AHB-Lite master
  int ahb_okay = 0;
  int ahb_error = 0;

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                              output logic [31:0] read_data, output logic response);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwdata = data;
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (response === 1'b0) begin
      ahb_okay++;
    end else begin
      ahb_error++;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_transfer(1'b1, address, data, 3'd2, ignored, response);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, response);
  endtask

  // Install the connection with a mid-stream seed
  // The seed is ESTABLISHED with neither direction learned, and both sequence deltas are 0.
  logic       insert_done = 1'b0;
  logic [3:0] insert_result = 4'hf;

  task automatic insert_connection();
    logic [31:0] status;
    ahb_write(CONN, 32'd5);
    ahb_write(KEY0_SRC, conn_src);
    ahb_write(KEY0_SRC + 4, conn_dst);
    ahb_write(KEY0_SRC + 8, {conn_dport, conn_sport});
    ahb_write(KEY0_SRC + 12, 32'd6);
    ahb_write(KEY1_SRC, conn_dst);
    ahb_write(KEY1_SRC + 4, conn_src);
    ahb_write(KEY1_SRC + 8, {conn_sport, conn_dport});
    ahb_write(KEY1_SRC + 12, 32'd6);
    for (int word = 0; word < 16; word++) begin
      ahb_write(REC0 + 12'(4 * word), word == 8 ? 32'd3 : (word < 8 && word % 4 != 3 ? $urandom : 32'd0));
    end
    ahb_write(CMD, 32'd1);
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(CMD_STATUS, status);
      if (status[0] === 1'b0) begin
        insert_result = status[7:4];
        break;
      end
    end
    $display("xprop: INSERT of connection 5 ended with result %0d at core cycle %0d", insert_result, core_cycle);
    insert_done = 1'b1;
  endtask

  // Read and write registers while headers flow
  task automatic register_traffic(int rounds);
    logic [31:0] data;
    logic response;
    repeat (rounds) begin
      ahb_read(STATUS, data);
      ahb_read(TIME, data);
      ahb_read(DROP_WINDOW_CNT, data);
      ahb_read(DROP_STATE_CNT, data);
      ahb_write(CTRL, 32'd1);
      ahb_read(12'hFF0, data);
      ahb_transfer(1'b1, TIME_DIV, 32'd3, 3'd1, data, response);
    end
  endtask

  // Stimulus
  int reset_cycle;

  initial begin
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
    end

    // Apply both resets with both clocks running
    $display("xprop: both resets asserted");
    repeat (8) @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
    repeat (12) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    checking = 1'b1;
    reset_cycle = core_cycle;
    $display("xprop: both resets released at core cycle %0d, checking from here", core_cycle);

    // Idle after release
    wait (core_ready === 1'b1);
    idle_link(40);
    $display("xprop: idle done at core cycle %0d", core_cycle);

    // Headers during the key table clear, then registers and the insert
    fork
      begin
        repeat (150) begin
          send_random_packet();
        end
        idle_link(1);
        wait (insert_done);
        for (int packet = 0; packet < 120; packet++) begin
          case (packet % 6)
            0, 2: send_conn_packet(1'b0, 8'h10);
            1, 4: send_conn_packet(1'b1, 8'h10);
            3: send_random_packet();
            default: send_conn_packet(1'b0, 8'h00);
          endcase
        end
        idle_link(30);
      end
      begin
        ahb_write(TIME_DIV, 32'd7);
        register_traffic(2);
        insert_connection();
        register_traffic(4);
      end
    join
    $display("xprop: traffic done at core cycle %0d, %0d packets in, %0d out", core_cycle, packets_in, packets_out);

    // Reset the core alone in mid-traffic
    fork
      begin
        repeat (20) send_random_packet();
        #0.2;
        rst_core_n = 1'b0;
        $display("xprop: core reset asserted in mid-traffic at core cycle %0d", core_cycle);
        repeat (20) send_random_packet();
        #0.3;
        rst_core_n = 1'b1;
        repeat (40) send_random_packet();
        idle_link(30);
      end
      register_traffic(3);
    join

    // Reset the fabric alone during register traffic
    fork
      begin
        repeat (30) send_random_packet();
        idle_link(30);
      end
      begin
        register_traffic(1);
        @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b0;
        $display("xprop: fabric reset asserted at fabric cycle %0d", fabric_cycle);
        repeat (4) @(posedge clk_fabric);
        #0.1;
        rst_fabric_n = 1'b1;
        register_traffic(2);
      end
    join

    report();
    $finish;
  end

  // Results
  task automatic report();
    int failures;
    failures = 0;
    $display("xprop: ran %0d core cycles and %0d fabric cycles after release",
             core_cycle - reset_cycle, fabric_cycle);
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (checked[index] == 0) begin
        $display("FAIL %-16s never sampled", output_names[index]);
        failures++;
      end else if (unknown[index] > 0) begin
        $display("FAIL %-16s X or Z in %0d of %0d %s cycles, first in cycle %0d", output_names[index],
                 unknown[index], checked[index], domains[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS %-16s known in all %0d %s cycles", output_names[index], checked[index], domains[index]);
      end
    end

    // Require traffic that reached the tracker and the register file
    if (packets_out > 0 && verdicts[0] > 0 && verdicts[1] > 0) begin
      $display("PASS %-16s %0d packets in, %0d out: %0d FORWARD, %0d MISS, %0d DROP_WINDOW, %0d DROP_STATE",
               "headers", packets_in, packets_out, verdicts[0], verdicts[1], verdicts[2], verdicts[3]);
    end else begin
      $display("FAIL %-16s %0d packets in, %0d out, %0d FORWARD, %0d MISS (INSERT result %0d)",
               "headers", packets_in, packets_out, verdicts[0], verdicts[1], insert_result);
      failures++;
    end
    if (ahb_okay > 0 && ahb_error > 0 && insert_result == 4'd0) begin
      $display("PASS %-16s %0d OKAY and %0d ERROR responses, INSERT OK", "ahb", ahb_okay, ahb_error);
    end else begin
      $display("FAIL %-16s %0d OKAY and %0d ERROR responses, INSERT result %0d", "ahb",
               ahb_okay, ahb_error, insert_result);
      failures++;
    end
    $display("xprop: finished with %0d failures", failures);
  endtask

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FAIL %-16s simulation did not finish by 20 us", "timeout");
    $finish;
  end

endmodule

// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int FABRIC_CHAIN = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 256;
  localparam int LIMIT = MAX_LENGTH + WINDOW;

  logic              clk_core = 1'b0;
  logic              clk_fabric = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   expected [CHAINS];
  int   cycles;
  logic sent [CHAINS][LIMIT + 2];
  logic seen [CHAINS][LIMIT + 2];
  int   core_edges = 0;
  int   fabric_edges = 0;
  int   errors = 0;
  int   seed = 32'h5ca1ab1e;

  // Connect the netlist through the port list that scan_shift_sim.sh writes from it
  autoharp_nat dut (
`include "dut_ports.svh"
  );

  // Clocks at the shift period, fabric offset from the core
  always #5 clk_core = ~clk_core;
  initial begin
    #2.5;
    forever #5 clk_fabric = ~clk_fabric;
  end

  // Record each output and drive the next input between rising edges
  task automatic step(input int chain, input int edge_count);
    seen[chain][edge_count] = scan_out[chain];
    sent[chain][edge_count + 1] = $random(seed) & 1;
    scan_in[chain] = sent[chain][edge_count + 1];
  endtask

  always @(negedge clk_core) begin
    if (core_edges <= cycles) begin
      for (int chain = 0; chain < FABRIC_CHAIN; chain++) begin
        step(chain, core_edges);
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges <= cycles) begin
      step(FABRIC_CHAIN, fabric_edges);
    end
  end

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_fabric) fabric_edges++;

  // Find the delay and polarity at which the output repeats the input
  // A bit sent before rising edge k of a chain of n flops is seen after edge
  // k + n - 1, inverted when n is odd, because every SDFH stage drives QN.
  function automatic bit repeats_input(int chain, int chain_length, bit inverted);
    for (int edge_count = chain_length; edge_count <= cycles; edge_count++) begin
      if (seen[chain][edge_count] !== (sent[chain][edge_count - chain_length + 1] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic measure(input int chain, output int chain_length, output bit inverted);
    chain_length = 0;
    inverted = 1'b0;
    for (int candidate = 1; candidate <= cycles - WINDOW && chain_length == 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && chain_length == 0; polarity++) begin
        if (repeats_input(chain, candidate, polarity[0])) begin
          chain_length = candidate;
          inverted = polarity[0];
        end
      end
    end
  endtask

  initial begin
    int longest = 0;
    int shortest = MAX_LENGTH;
    int core_longest = 0;
    int core_shortest = MAX_LENGTH;
    int chain_length;
    bit inverted;
    bit expected_inversion;
    string clock_name;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan shift: no expected length for chain %0d", chain);
        $fatal(1);
      end
      expected[chain] = value;
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("scan shift: expected length %0d of chain %0d is out of range", expected[chain], chain);
        $fatal(1);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][1] = 1'b0;
    end

    // Shift random data through every chain
    $display("scan shift: %0d shift cycles, scan_en and scan_mode high, both clocks at 10 ns", cycles);
    while (core_edges < cycles || fabric_edges < cycles) begin
      #1000;
      if (core_edges % 500 < 100) begin
        $display("scan shift: %0d core and %0d fabric shift cycles done", core_edges, fabric_edges);
      end
    end
    #20;

    // Check each chain against its stitched length
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = chain == FABRIC_CHAIN ? "clk_fabric" : "clk_core";
      expected_inversion = expected[chain] % 2;
      if (repeats_input(chain, expected[chain], expected_inversion)) begin
        chain_length = expected[chain];
        inverted = expected_inversion;
      end else begin
        measure(chain, chain_length, inverted);
      end
      if (chain_length == expected[chain] && inverted == expected_inversion) begin
        $display("chain %0d %-10s length %5d %-12s PASS", chain, clock_name, chain_length,
                 inverted ? "inverting" : "noninverting");
      end else if (chain_length == 0) begin
        $display("chain %0d %-10s no length up to %0d repeats the input, expected %0d    FAIL",
                 chain, clock_name, cycles - WINDOW, expected[chain]);
        errors++;
      end else begin
        $display("chain %0d %-10s length %5d %-12s expected %0d %s    FAIL", chain, clock_name, chain_length,
                 inverted ? "inverting" : "noninverting", expected[chain],
                 expected_inversion ? "inverting" : "noninverting");
        errors++;
      end
      if (chain != FABRIC_CHAIN && chain_length > 0) begin
        core_longest = chain_length > core_longest ? chain_length : core_longest;
        core_shortest = chain_length < core_shortest ? chain_length : core_shortest;
      end
    end

    // Check the balance of the core chains
    if (core_longest - core_shortest > 1) begin
      $display("core chains range from %0d to %0d flops    FAIL", core_shortest, core_longest);
      errors++;
    end

    if (errors == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL on %0d item(s)", errors);
    end
    $finish;
  end

endmodule

// Header delay line

module nat_header_delay #(
  parameter int STAGES = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [255:0]             beat_in,
  input  logic                     valid_in,
  input  logic                     first_in,

  output logic [STAGES:1][255:0]   stage_data,
  output logic [STAGES:1]          stage_valid,
  output logic [STAGES:1]          stage_first
);

  logic [STAGES:0][255:0] data_chain;
  logic [STAGES:0]        valid_chain;
  logic [STAGES:0]        first_chain;

  assign data_chain[0]  = beat_in;
  assign valid_chain[0] = valid_in;
  assign first_chain[0] = first_in;

  // Clock a stage only when a beat moves into it
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic         stage_clk;
    logic [255:0] data_q;
    logic         valid_q;
    logic         first_q;

    nat_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid_chain[k-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data_q <= data_chain[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= valid_chain[k-1];
        first_q <= first_chain[k-1];
      end
    end

    assign data_chain[k]  = data_q;
    assign valid_chain[k] = valid_q;
    assign first_chain[k] = first_q;
  end

  assign stage_data  = data_chain[STAGES:1];
  assign stage_valid = valid_chain[STAGES:1];
  assign stage_first = first_chain[STAGES:1];

endmodule

// Header ingress

module nat_ingress #(
  parameter int NUM_WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  input  logic                  hdr_in_valid,
  input  logic                  hdr_in_first,
  input  logic [255:0]          hdr_in_data,

  input  logic                  lookup_en,
  input  logic                  clear_active,

  output logic [104:0]          tuple_key,
  input  logic [NUM_WAYS*9-1:0] way_index,

  output logic [255:0]          beat_data,
  output logic                  beat_valid,
  output logic                  beat_first,

  output logic                  lookup_valid,
  output logic                  lookup_force_miss,
  output logic [104:0]          lookup_key,
  output logic [NUM_WAYS*9-1:0] lookup_index
);

  logic second_beat;
  logic accept_first;
  logic capture;
  logic capture_clk;
  logic force_miss_q;
  logic tunnel;

  // Accept beat 0 (cycle 0)
  assign second_beat  = beat_valid & beat_first;
  assign accept_first = hdr_in_valid & hdr_in_first & core_ready & ~second_beat;

  // Beat 1 is taken in the cycle after an accepted beat 0 whatever the link
  // shows, so every packet keeps its two beats through the pipeline.
  assign capture = accept_first | second_beat;

  nat_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data <= hdr_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= capture;
      beat_first <= accept_first;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      force_miss_q <= ~lookup_en | clear_active;
    end
  end

  // Choose the tuple (cycle 1)
  assign tunnel = beat_data[208];

  always_comb begin
    if (tunnel) begin
      tuple_key = {1'b1, beat_data[207:200], beat_data[191:176], beat_data[175:160],
                   beat_data[127:96], beat_data[95:64]};
    end else begin
      tuple_key = {1'b0, beat_data[199:192], beat_data[159:144], beat_data[143:128],
                   beat_data[63:32], beat_data[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (second_beat) begin
      lookup_force_miss <= force_miss_q;
      lookup_key        <= tuple_key;
      lookup_index      <= way_index;
    end
  end

endmodule

// Header egress

module nat_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_verdict,
  input  logic [8:0]   beat_conn,

  output logic         hdr_out_valid,
  output logic         hdr_out_first,
  output logic [255:0] hdr_out_data,
  output logic [1:0]   hdr_out_verdict,
  output logic [8:0]   hdr_out_conn
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_out_valid   <= 1'b0;
      hdr_out_first   <= 1'b0;
      hdr_out_verdict <= 2'd0;
    end else begin
      hdr_out_valid <= beat_valid;
      hdr_out_first <= beat_first;
      if (beat_valid) begin
        hdr_out_verdict <= beat_verdict;
      end
    end
  end

  // Hold the data between packets
  nat_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hdr_out_data <= beat_data;
    hdr_out_conn <= beat_conn;
  end

endmodule

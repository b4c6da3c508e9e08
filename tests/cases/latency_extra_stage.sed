# Egress with one more register stage
# Register the egress inputs once more in a copy of rtl/nat_egress.sv and drive the
# outputs from that stage, so every header leaves one cycle late.
/^  logic data_clk;$/,$s/\<beat_/late_/g
/^  logic data_clk;$/a\
\
  logic         late_valid;\
  logic         late_first;\
  logic [255:0] late_data;\
  logic [1:0]   late_verdict;\
  logic [8:0]   late_conn;\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      late_valid <= 1'b0;\
      late_first <= 1'b0;\
    end else begin\
      late_valid <= beat_valid;\
      late_first <= beat_first;\
    end\
  end\
\
  always_ff @(posedge clk) begin\
    late_data    <= beat_data;\
    late_verdict <= beat_verdict;\
    late_conn    <= beat_conn;\
  end

// Cuckoo key table

module nat_key_table #(
  parameter int NUM_WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    lookup_valid,
  input  logic                    lookup_force_miss,
  input  logic [104:0]            lookup_key,
  input  logic [NUM_WAYS*9-1:0]   lookup_index,

  output logic                    match_valid,
  output logic                    match_hit,
  output logic [8:0]              match_conn,
  output logic                    match_dir,

  input  logic                    clear_active,
  input  logic [7:0]              clear_addr,

  input  logic                    kt_eng_req,
  input  logic                    kt_eng_we,
  input  logic [1:0]              kt_eng_way,
  input  logic [NUM_WAYS*9-1:0]   kt_eng_index,
  input  logic [127:0]            kt_eng_wdata,
  output logic                    kt_eng_gnt,
  output logic [NUM_WAYS*128-1:0] kt_eng_rdata,
  output logic                    kt_eng_rvalid
);

  logic                         lookup_read;
  logic                         engine_read;
  logic                         engine_write;
  logic [127:0]                 write_data;
  logic [NUM_WAYS-1:0]          bank_q;
  logic [NUM_WAYS-1:0][127:0]   slot;
  logic [NUM_WAYS-1:0][127:0]   slot_q;
  logic                         slot_clk;
  logic                         valid_c3;
  logic                         read_c3;
  logic                         engine_c3;
  logic                         valid_c4;
  logic                         read_c4;
  logic                         engine_c4;
  logic [104:0]                 key_c4;
  logic [NUM_WAYS-1:0]          way_match;
  logic [NUM_WAYS-1:0][9:0]     way_entry;
  logic [9:0]                   winner;

  // Arbitrate the key macros (cycle 2)
  assign lookup_read  = lookup_valid & ~lookup_force_miss & ~clear_active;
  assign kt_eng_gnt   = kt_eng_req & ~lookup_read & ~clear_active;
  assign engine_read  = kt_eng_gnt & ~kt_eng_we;
  assign engine_write = kt_eng_gnt & kt_eng_we;
  assign write_data   = clear_active ? 128'd0 : kt_eng_wdata;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    logic [8:0]        way_slot;
    logic [7:0]        way_addr;
    logic              way_write;
    logic              way_access;
    logic [1:0][127:0] bank_data;

    assign way_slot   = lookup_read ? lookup_index[9*w +: 9] : kt_eng_index[9*w +: 9];
    assign way_addr   = clear_active ? clear_addr : way_slot[7:0];
    assign way_write  = clear_active | (engine_write & (kt_eng_way == 2'(w)));
    assign way_access = lookup_read | engine_read | way_write;

    // Both banks share address and write data, only the enable differs
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic bank_ce;

      assign bank_ce = clear_active | (way_access & (way_slot[8] == 1'(b)));

      nat_sram_256x128 u_sram (
        .clk    (clk),
        .ce_in  (bank_ce),
        .we_in  (way_write),
        .addr_in(way_addr),
        .wd_in  (write_data),
        .rd_out (bank_data[b])
      );
    end

    always_ff @(posedge clk) begin
      bank_q[w] <= way_slot[8];
    end

    assign slot[w] = bank_q[w] ? bank_data[1] : bank_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c3  <= 1'b0;
      read_c3   <= 1'b0;
      engine_c3 <= 1'b0;
      valid_c4  <= 1'b0;
      read_c4   <= 1'b0;
      engine_c4 <= 1'b0;
    end else begin
      valid_c3  <= lookup_valid;
      read_c3   <= lookup_read;
      engine_c3 <= engine_read;
      valid_c4  <= valid_c3;
      read_c4   <= read_c3;
      engine_c4 <= engine_c3;
    end
  end

  // Register the bank mux (cycle 3)
  nat_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (read_c3 | engine_c3),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_q <= slot;
  end

  always_ff @(posedge clk) begin
    if (read_c3) begin
      key_c4 <= lookup_key;
    end
  end

  assign kt_eng_rdata  = slot_q;
  assign kt_eng_rvalid = engine_c4;

  // Compare every way (cycle 4)
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_match
    assign way_match[w] = slot_q[w][127] & (slot_q[w][104:0] == key_c4);
    assign way_entry[w] = slot_q[w][114:105];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_hit   <= 1'b0;
    end else begin
      match_valid <= valid_c4;
      match_hit   <= read_c4 & (way_match != '0);
    end
  end

  // Take the lowest matching way
  always_comb begin
    winner = '0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        winner = way_entry[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    match_conn <= winner[8:0];
    match_dir  <= winner[9];
  end

endmodule

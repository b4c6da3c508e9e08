// Connection record table

module nat_conn_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              match_valid,
  input  logic              match_hit,
  input  logic [8:0]        match_conn,
  input  logic              match_dir,

  output logic              rec_valid,
  output logic              rec_hit,
  output logic [8:0]        rec_conn,
  output logic              rec_dir,
  output logic [511:0]      rec_data,

  input  logic              result_valid,
  input  logic [8:0]        result_conn,
  input  logic [255:0]      result_data,

  output logic [2:0]        store_stays,
  output logic [2:0][8:0]   store_conn,
  output logic [2:0][255:0] store_data,

  output logic              seed_valid,
  output logic [8:0]        seed_conn,
  output logic [255:0]      seed_data,

  input  logic              ct_eng_req,
  input  logic              ct_eng_read,
  input  logic [8:0]        ct_eng_index,
  input  logic [255:0]      ct_eng_wdata,
  output logic              ct_eng_gnt,
  output logic [511:0]      ct_eng_rdata,
  output logic              ct_eng_rvalid,

  input  logic              pin_set,
  input  logic [8:0]        pin_index,
  input  logic [255:0]      pin_seed,
  input  logic              pin_drop,
  output logic              pin_busy
);

  logic                   packet_read;
  logic                   read_row;
  logic                   fresh_result;
  logic                   buffer_pending;
  logic                   direct_write;
  logic                   packet_write;
  logic                   write_row;
  logic                   engine_row;
  logic                   engine_read;
  logic                   engine_write;
  logic                   seed_row;
  logic                   seed_written;
  logic                   seed_write;
  logic [1:0]             seed_age;
  logic [255:0]           tracker_wdata;
  logic [1:0][511:0]      row_data;
  logic                   mux_row;
  logic                   packet_read_q;
  logic                   engine_read_q;
  logic                   engine_read_qq;
  logic [8:0]             engine_conn_q;
  logic [8:0]             engine_conn_qq;
  logic                   record_clk;
  logic                   c6_valid;
  logic                   c6_hit;
  logic [8:0]             c6_conn;
  logic                   c6_dir;
  logic [2:0]             store_valid;
  logic [2:0][2:0]        store_age;

  // Schedule packet traffic
  assign packet_read  = match_hit;
  assign read_row     = match_conn[8];
  assign write_row    = store_conn[0][8];
  assign direct_write = fresh_result & ~(packet_read & (read_row == write_row));

  // A write-back that meets a read on its row is taken one edge later from the
  // buffer. That edge carries no packet read or write, because it would need two
  // packets one cycle apart. Entry 0 still holds the result then, so the buffer
  // keeps no data of its own.
  assign packet_write = direct_write | buffer_pending;

  // Grant the engine on free edges
  assign engine_row = ct_eng_index[8];

  // A record read shares the record register with packets, so it also waits for
  // an edge without a packet read on the other row.
  always_comb begin
    if (ct_eng_read) begin
      ct_eng_gnt = ct_eng_req & ~packet_read & ~(packet_write & (write_row == engine_row));
    end else begin
      ct_eng_gnt = ct_eng_req & ~(packet_read & (read_row == engine_row));
    end
  end

  assign engine_read  = ct_eng_gnt & ct_eng_read;
  assign engine_write = ct_eng_gnt & ~ct_eng_read;

  // Write the pending seed on a free edge
  assign seed_row   = seed_conn[8];
  assign seed_write = seed_valid & ~seed_written & ~packet_write
                    & ~(packet_read & (read_row == seed_row))
                    & ~(ct_eng_gnt & (engine_row == seed_row));

  assign tracker_wdata = packet_write ? store_data[0] : seed_data;

  // Record macros
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic       read_here;
    logic       write_here;
    logic       engine_here;
    logic       seed_here;
    logic       firmware_ce;
    logic       firmware_we;
    logic [7:0] firmware_addr;
    logic       tracker_ce;
    logic       tracker_we;
    logic [7:0] tracker_addr;

    assign read_here   = packet_read & (read_row == 1'(r));
    assign write_here  = packet_write & (write_row == 1'(r));
    assign engine_here = ct_eng_gnt & (engine_row == 1'(r));
    assign seed_here   = seed_write & (seed_row == 1'(r));

    // Columns 0 and 1
    assign firmware_ce   = read_here | engine_here;
    assign firmware_we   = ~read_here & engine_write;
    assign firmware_addr = read_here ? match_conn[7:0] : ct_eng_index[7:0];

    // Columns 2 and 3
    assign tracker_ce = read_here | write_here | (engine_here & engine_read) | seed_here;
    assign tracker_we = ~read_here & (write_here | seed_here);

    always_comb begin
      if (read_here) begin
        tracker_addr = match_conn[7:0];
      end else if (write_here) begin
        tracker_addr = store_conn[0][7:0];
      end else if (engine_here) begin
        tracker_addr = ct_eng_index[7:0];
      end else begin
        tracker_addr = seed_conn[7:0];
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_col
      logic         column_ce;
      logic         column_we;
      logic [7:0]   column_addr;
      logic [127:0] column_wdata;

      if (c < 2) begin : g_firmware
        assign column_ce    = firmware_ce;
        assign column_we    = firmware_we;
        assign column_addr  = firmware_addr;
        assign column_wdata = ct_eng_wdata[128*c +: 128];
      end else begin : g_tracker
        assign column_ce    = tracker_ce;
        assign column_we    = tracker_we;
        assign column_addr  = tracker_addr;
        assign column_wdata = tracker_wdata[128*(c%2) +: 128];
      end

      nat_sram_256x128 u_sram (
        .clk    (clk),
        .ce_in  (column_ce),
        .we_in  (column_we),
        .addr_in(column_addr),
        .wd_in  (column_wdata),
        .rd_out (row_data[r][128*c +: 128])
      );
    end
  end

  // Track reads into cycle 6
  always_ff @(posedge clk) begin
    mux_row        <= packet_read ? read_row : engine_row;
    c6_conn        <= match_conn;
    c6_dir         <= match_dir;
    engine_conn_q  <= ct_eng_index;
    engine_conn_qq <= engine_conn_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_read_q  <= 1'b0;
      engine_read_q  <= 1'b0;
      engine_read_qq <= 1'b0;
      c6_valid       <= 1'b0;
      c6_hit         <= 1'b0;
      rec_valid      <= 1'b0;
      rec_hit        <= 1'b0;
    end else begin
      packet_read_q  <= packet_read;
      engine_read_q  <= engine_read;
      engine_read_qq <= engine_read_q;
      c6_valid       <= match_valid;
      c6_hit         <= match_hit;
      rec_valid      <= c6_valid;
      rec_hit        <= c6_hit;
    end
  end

  // Gather the record
  nat_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (packet_read_q | engine_read_q),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= mux_row ? row_data[1] : row_data[0];
  end

  always_ff @(posedge clk) begin
    rec_conn <= c6_conn;
    rec_dir  <= c6_dir;
  end

  // Shift results into the store
  always_ff @(posedge clk) begin
    if (result_valid) begin
      store_conn <= {store_conn[1:0], result_conn};
      store_data <= {store_data[1:0], result_data};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_store
    assign store_stays[i] = store_valid[i] & (store_age[i] != 3'd4);
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      store_age <= {store_age[1] + 3'd1, store_age[0] + 3'd1, 3'd0};
    end else begin
      store_age <= {store_age[2] + 3'd1, store_age[1] + 3'd1, store_age[0] + 3'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid    <= '0;
      fresh_result   <= 1'b0;
      buffer_pending <= 1'b0;
    end else begin
      store_valid    <= result_valid ? {store_stays[1:0], 1'b1} : store_stays;
      fresh_result   <= result_valid;
      buffer_pending <= fresh_result & packet_read & (read_row == write_row);
    end
  end

  // Hold the pending seed
  always_ff @(posedge clk) begin
    if (pin_set) begin
      seed_conn <= pin_index;
      seed_data <= pin_seed;
    end
  end

  // Keep the pin for three cycles after its SRAM write, so that every packet
  // that read the row before that write still finds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid   <= 1'b0;
      seed_written <= 1'b0;
      seed_age     <= 2'd0;
    end else if (pin_set) begin
      seed_valid   <= 1'b1;
      seed_written <= 1'b0;
      seed_age     <= 2'd0;
    end else if (seed_valid) begin
      if ((pin_drop && pin_index == seed_conn) || (result_valid && result_conn == seed_conn)) begin
        seed_valid <= 1'b0;
      end else if (seed_write) begin
        seed_written <= 1'b1;
      end else if (seed_written) begin
        seed_age <= seed_age + 2'd1;
        if (seed_age == 2'd2) begin
          seed_valid <= 1'b0;
        end
      end
    end
  end

  assign pin_busy = seed_valid;

  // Merge the newest tracker columns into a record read
  always_comb begin
    ct_eng_rdata[255:0] = rec_data[255:0];
    if (store_valid[0] && store_conn[0] == engine_conn_qq) begin
      ct_eng_rdata[511:256] = store_data[0];
    end else if (store_valid[1] && store_conn[1] == engine_conn_qq) begin
      ct_eng_rdata[511:256] = store_data[1];
    end else if (store_valid[2] && store_conn[2] == engine_conn_qq) begin
      ct_eng_rdata[511:256] = store_data[2];
    end else if (seed_valid && seed_conn == engine_conn_qq) begin
      ct_eng_rdata[511:256] = seed_data;
    end else begin
      ct_eng_rdata[511:256] = rec_data[511:256];
    end
  end

  assign ct_eng_rvalid = engine_read_qq;

endmodule

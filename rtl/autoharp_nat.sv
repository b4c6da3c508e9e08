// Autoharp-NAT top

module autoharp_nat #(
  parameter int NUM_WAYS = 4
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  output logic         core_ready,

  input  logic         hdr_in_valid,
  input  logic         hdr_in_first,
  input  logic [255:0] hdr_in_data,

  output logic         hdr_out_valid,
  output logic         hdr_out_first,
  output logic [255:0] hdr_out_data,
  output logic [1:0]   hdr_out_verdict,
  output logic [8:0]   hdr_out_conn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int DELAY_STAGES = 11;

  logic                         rst_core_sync_n;

  logic                         bus_req;
  logic                         bus_write;
  logic [11:2]                  bus_addr;
  logic [31:0]                  bus_wdata;
  logic                         bus_ack;
  logic [31:0]                  bus_rdata;

  logic                         lookup_en;
  logic [15:0]                  time_now;
  logic                         clear_active;
  logic [7:0]                   clear_addr;
  logic                         drop_window_inc;
  logic                         drop_state_inc;

  logic                         kt_eng_req;
  logic                         kt_eng_we;
  logic [1:0]                   kt_eng_way;
  logic [NUM_WAYS*9-1:0]        kt_eng_index;
  logic [127:0]                 kt_eng_wdata;
  logic                         kt_eng_gnt;
  logic [NUM_WAYS*128-1:0]      kt_eng_rdata;
  logic                         kt_eng_rvalid;
  logic                         ct_eng_req;
  logic                         ct_eng_read;
  logic [8:0]                   ct_eng_index;
  logic [255:0]                 ct_eng_wdata;
  logic                         ct_eng_gnt;
  logic [511:0]                 ct_eng_rdata;
  logic                         ct_eng_rvalid;
  logic                         pin_set;
  logic [8:0]                   pin_index;
  logic [255:0]                 pin_seed;
  logic                         pin_drop;
  logic                         pin_busy;

  logic [104:0]                 tuple_key;
  logic [NUM_WAYS*9-1:0]        way_index;
  logic [255:0]                 ingress_data;
  logic                         ingress_valid;
  logic                         ingress_first;
  logic                         lookup_valid;
  logic                         lookup_force_miss;
  logic [104:0]                 lookup_key;
  logic [NUM_WAYS*9-1:0]        lookup_index;

  logic [DELAY_STAGES:1][255:0] delay_data;
  logic [DELAY_STAGES:1]        delay_valid;
  logic [DELAY_STAGES:1]        delay_first;

  logic                         match_valid;
  logic                         match_hit;
  logic [8:0]                   match_conn;
  logic                         match_dir;

  logic                         rec_valid;
  logic                         rec_hit;
  logic [8:0]                   rec_conn;
  logic                         rec_dir;
  logic [511:0]                 rec_data;
  logic                         result_valid;
  logic [8:0]                   result_conn;
  logic [255:0]                 result_data;
  logic [2:0]                   store_stays;
  logic [2:0][8:0]              store_conn;
  logic [2:0][255:0]            store_data;
  logic                         seed_valid;
  logic [8:0]                   seed_conn;
  logic [255:0]                 seed_data;

  logic                         track_valid;
  logic [1:0]                   track_verdict;
  logic [8:0]                   track_conn;
  logic                         track_tcp;
  logic                         track_udp;
  logic                         track_tunnel;
  logic [31:0]                  track_src;
  logic [31:0]                  track_dst;
  logic [15:0]                  track_sport;
  logic [15:0]                  track_dport;
  logic [31:0]                  track_seq;
  logic [31:0]                  track_ack;

  logic                         rewrite_valid;
  logic                         rewrite_first;
  logic [255:0]                 rewrite_data;
  logic [1:0]                   rewrite_verdict;
  logic [8:0]                   rewrite_conn;

  // Resets
  nat_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n),
    .ready      (core_ready)
  );

  // Register access
  nat_ahb_slave u_ahb_slave (
    .clk          (clk_fabric),
    .rst_n        (rst_fabric_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .core_up      (core_ready)
  );

  nat_ctrl #(
    .NUM_WAYS(NUM_WAYS)
  ) u_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .lookup_en      (lookup_en),
    .time_now       (time_now),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .drop_window_inc(drop_window_inc),
    .drop_state_inc (drop_state_inc),
    .kt_eng_req     (kt_eng_req),
    .kt_eng_we      (kt_eng_we),
    .kt_eng_way     (kt_eng_way),
    .kt_eng_index   (kt_eng_index),
    .kt_eng_wdata   (kt_eng_wdata),
    .kt_eng_gnt     (kt_eng_gnt),
    .kt_eng_rdata   (kt_eng_rdata),
    .kt_eng_rvalid  (kt_eng_rvalid),
    .ct_eng_req     (ct_eng_req),
    .ct_eng_read    (ct_eng_read),
    .ct_eng_index   (ct_eng_index),
    .ct_eng_wdata   (ct_eng_wdata),
    .ct_eng_gnt     (ct_eng_gnt),
    .ct_eng_rdata   (ct_eng_rdata),
    .ct_eng_rvalid  (ct_eng_rvalid),
    .pin_set        (pin_set),
    .pin_index      (pin_index),
    .pin_seed       (pin_seed),
    .pin_drop       (pin_drop),
    .pin_busy       (pin_busy)
  );

  // Ingress and hashing (cycles 0 and 1)
  nat_ingress #(
    .NUM_WAYS(NUM_WAYS)
  ) u_ingress (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .hdr_in_valid     (hdr_in_valid),
    .hdr_in_first     (hdr_in_first),
    .hdr_in_data      (hdr_in_data),
    .lookup_en        (lookup_en),
    .clear_active     (clear_active),
    .tuple_key        (tuple_key),
    .way_index        (way_index),
    .beat_data        (ingress_data),
    .beat_valid       (ingress_valid),
    .beat_first       (ingress_first),
    .lookup_valid     (lookup_valid),
    .lookup_force_miss(lookup_force_miss),
    .lookup_key       (lookup_key),
    .lookup_index     (lookup_index)
  );

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_hash
    nat_hash #(
      .WAY(w)
    ) u_hash (
      .key_in(tuple_key),
      .index (way_index[9*w +: 9])
    );
  end

  // Header delay line
  nat_header_delay #(
    .STAGES(DELAY_STAGES)
  ) u_header_delay (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .scan_en    (scan_en),
    .beat_in    (ingress_data),
    .valid_in   (ingress_valid),
    .first_in   (ingress_first),
    .stage_data (delay_data),
    .stage_valid(delay_valid),
    .stage_first(delay_first)
  );

  // Key lookup (cycles 2 to 4)
  nat_key_table #(
    .NUM_WAYS(NUM_WAYS)
  ) u_key_table (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_force_miss(lookup_force_miss),
    .lookup_key       (lookup_key),
    .lookup_index     (lookup_index),
    .match_valid      (match_valid),
    .match_hit        (match_hit),
    .match_conn       (match_conn),
    .match_dir        (match_dir),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .kt_eng_req       (kt_eng_req),
    .kt_eng_we        (kt_eng_we),
    .kt_eng_way       (kt_eng_way),
    .kt_eng_index     (kt_eng_index),
    .kt_eng_wdata     (kt_eng_wdata),
    .kt_eng_gnt       (kt_eng_gnt),
    .kt_eng_rdata     (kt_eng_rdata),
    .kt_eng_rvalid    (kt_eng_rvalid)
  );

  // Record read and write-back (cycles 5, 6 and 10)
  nat_conn_table u_conn_table (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .match_valid  (match_valid),
    .match_hit    (match_hit),
    .match_conn   (match_conn),
    .match_dir    (match_dir),
    .rec_valid    (rec_valid),
    .rec_hit      (rec_hit),
    .rec_conn     (rec_conn),
    .rec_dir      (rec_dir),
    .rec_data     (rec_data),
    .result_valid (result_valid),
    .result_conn  (result_conn),
    .result_data  (result_data),
    .store_stays  (store_stays),
    .store_conn   (store_conn),
    .store_data   (store_data),
    .seed_valid   (seed_valid),
    .seed_conn    (seed_conn),
    .seed_data    (seed_data),
    .ct_eng_req   (ct_eng_req),
    .ct_eng_read  (ct_eng_read),
    .ct_eng_index (ct_eng_index),
    .ct_eng_wdata (ct_eng_wdata),
    .ct_eng_gnt   (ct_eng_gnt),
    .ct_eng_rdata (ct_eng_rdata),
    .ct_eng_rvalid(ct_eng_rvalid),
    .pin_set      (pin_set),
    .pin_index    (pin_index),
    .pin_seed     (pin_seed),
    .pin_drop     (pin_drop),
    .pin_busy     (pin_busy)
  );

  // Tracker (cycles 7 to 9), fed from beat 1 in stage 5 and beat 0 in stage 6
  nat_tcp_tracker u_tracker (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .time_now          (time_now),
    .rec_valid         (rec_valid),
    .rec_hit           (rec_hit),
    .rec_conn          (rec_conn),
    .rec_dir           (rec_dir),
    .rec_data          (rec_data),
    .pkt_tunnel        (delay_data[6][208]),
    .pkt_outer_proto   (delay_data[6][199:192]),
    .pkt_inner_proto   (delay_data[6][207:200]),
    .pkt_seq           (delay_data[5][31:0]),
    .pkt_ack           (delay_data[5][63:32]),
    .pkt_window        (delay_data[5][79:64]),
    .pkt_fin           (delay_data[5][80]),
    .pkt_syn           (delay_data[5][81]),
    .pkt_rst           (delay_data[5][82]),
    .pkt_ack_flag      (delay_data[5][84]),
    .pkt_wscale        (delay_data[5][91:88]),
    .pkt_wscale_present(delay_data[5][92]),
    .pkt_length        (delay_data[5][111:96]),
    .store_stays       (store_stays),
    .store_conn        (store_conn),
    .store_data        (store_data),
    .seed_valid        (seed_valid),
    .seed_conn         (seed_conn),
    .seed_data         (seed_data),
    .result_valid      (result_valid),
    .result_conn       (result_conn),
    .result_data       (result_data),
    .out_valid         (track_valid),
    .out_verdict       (track_verdict),
    .out_conn          (track_conn),
    .out_tcp           (track_tcp),
    .out_udp           (track_udp),
    .out_tunnel        (track_tunnel),
    .out_src           (track_src),
    .out_dst           (track_dst),
    .out_sport         (track_sport),
    .out_dport         (track_dport),
    .out_seq           (track_seq),
    .out_ack           (track_ack),
    .drop_window_inc   (drop_window_inc),
    .drop_state_inc    (drop_state_inc)
  );

  // Rewrite (cycles 10 to 13)
  nat_rewrite u_rewrite (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .in_valid    (track_valid),
    .in_verdict  (track_verdict),
    .in_conn     (track_conn),
    .in_tcp      (track_tcp),
    .in_udp      (track_udp),
    .in_tunnel   (track_tunnel),
    .in_src      (track_src),
    .in_dst      (track_dst),
    .in_sport    (track_sport),
    .in_dport    (track_dport),
    .in_seq      (track_seq),
    .in_ack      (track_ack),
    .tuple_beat  (delay_data[9][191:0]),
    .seq_ack_beat(delay_data[8][63:0]),
    .ip_checksums(delay_data[10][255:224]),
    .l4_checksum (delay_data[9][127:112]),
    .beat_valid  (delay_valid[11]),
    .beat_first  (delay_first[11]),
    .beat_data   (delay_data[11]),
    .out_valid   (rewrite_valid),
    .out_first   (rewrite_first),
    .out_data    (rewrite_data),
    .out_verdict (rewrite_verdict),
    .out_conn    (rewrite_conn)
  );

  // Egress (cycles 13 and 14 on the pins)
  nat_egress u_egress (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .beat_valid     (rewrite_valid),
    .beat_first     (rewrite_first),
    .beat_data      (rewrite_data),
    .beat_verdict   (rewrite_verdict),
    .beat_conn      (rewrite_conn),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_first  (hdr_out_first),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_verdict(hdr_out_verdict),
    .hdr_out_conn   (hdr_out_conn)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

endmodule

// Control registers and engine front end

module nat_ctrl #(
  parameter int NUM_WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    bus_req,
  input  logic                    bus_write,
  input  logic [11:2]             bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    bus_ack,
  output logic [31:0]             bus_rdata,

  output logic                    lookup_en,
  output logic [15:0]             time_now,
  output logic                    clear_active,
  output logic [7:0]              clear_addr,
  input  logic                    drop_window_inc,
  input  logic                    drop_state_inc,

  output logic                    kt_eng_req,
  output logic                    kt_eng_we,
  output logic [1:0]              kt_eng_way,
  output logic [NUM_WAYS*9-1:0]   kt_eng_index,
  output logic [127:0]            kt_eng_wdata,
  input  logic                    kt_eng_gnt,
  input  logic [NUM_WAYS*128-1:0] kt_eng_rdata,
  input  logic                    kt_eng_rvalid,

  output logic                    ct_eng_req,
  output logic                    ct_eng_read,
  output logic [8:0]              ct_eng_index,
  output logic [255:0]            ct_eng_wdata,
  input  logic                    ct_eng_gnt,
  input  logic [511:0]            ct_eng_rdata,
  input  logic                    ct_eng_rvalid,
  output logic                    pin_set,
  output logic [8:0]              pin_index,
  output logic [255:0]            pin_seed,
  output logic                    pin_drop,
  input  logic                    pin_busy
);

  localparam logic [9:0] CTRL_WORD        = 10'd0;
  localparam logic [9:0] STATUS_WORD      = 10'd1;
  localparam logic [9:0] TIME_DIV_WORD    = 10'd2;
  localparam logic [9:0] TIME_WORD        = 10'd3;
  localparam logic [9:0] CMD_WORD         = 10'd4;
  localparam logic [9:0] CMD_STATUS_WORD  = 10'd5;
  localparam logic [9:0] CONN_WORD        = 10'd6;
  localparam logic [9:0] DROP_WINDOW_WORD = 10'd32;
  localparam logic [9:0] DROP_STATE_WORD  = 10'd33;

  logic        req_sync;
  logic        req_seen_low_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access;
  logic        write_access;
  logic        key_word;
  logic        key_number;
  logic [1:0]  key_field;
  logic        record_word;
  logic [3:0]  record_number;
  logic [31:0] read_data;

  logic        lookup_en_q;
  logic [15:0] time_div_q;
  logic [15:0] prescale_q;
  logic [15:0] time_q;
  logic [2:0]  opcode_q;
  logic        cmd_pending_q;
  logic [8:0]  conn_q;
  logic [31:0] key_src_q [2];
  logic [31:0] key_dst_q [2];
  logic [31:0] key_ports_q [2];
  logic [8:0]  key_proto_q [2];
  logic [31:0] record_q [16];
  logic [31:0] drop_window_q;
  logic [31:0] drop_state_q;
  logic        drop_window_pulse_q;
  logic        drop_state_pulse_q;
  logic        clear_active_q;
  logic [7:0]  clear_addr_q;

  logic        busy;
  logic        cmd_write;
  logic        engine_start;
  logic        engine_busy;
  logic [3:0]  engine_result;
  logic        record_load;
  logic [511:0] record_data;
  logic [511:0] record_flat;
  logic [104:0] key0;
  logic [104:0] key1;

  // Synchronize the fabric request
  nat_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (bus_req),
    .q  (req_sync)
  );

  // The synchronizer is not cleared by the core reset, so req counts as seen
  // low only after a real low from the fabric. A request held across a core
  // reset is never performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low_q <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      if (!req_sync) begin
        req_seen_low_q <= 1'b1;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign access       = req_sync && req_seen_low_q && !ack_q;
  assign write_access = access && bus_write;

  // Return read data with the ack
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_data;
    end
  end

  assign bus_ack   = ack_q;
  assign bus_rdata = rdata_q;

  // Decode the word address
  assign key_word      = bus_addr[11:5] == 7'd1;
  assign key_number    = bus_addr[4];
  assign key_field     = bus_addr[3:2];
  assign record_word   = bus_addr[11:6] == 6'd1;
  assign record_number = bus_addr[5:2];
  assign busy        = cmd_pending_q || engine_busy;
  assign cmd_write   = write_access && bus_addr == CMD_WORD && !busy;

  // Select read data
  always_comb begin
    read_data = 32'd0;
    if (key_word) begin
      case (key_field)
        2'd0: read_data = key_src_q[key_number];
        2'd1: read_data = key_dst_q[key_number];
        2'd2: read_data = key_ports_q[key_number];
        default: read_data[8:0] = key_proto_q[key_number];
      endcase
    end else if (record_word) begin
      read_data = record_q[record_number];
    end else begin
      case (bus_addr)
        CTRL_WORD: read_data[0] = lookup_en_q;
        STATUS_WORD: read_data[1:0] = {busy, clear_active_q};
        TIME_DIV_WORD: read_data[15:0] = time_div_q;
        TIME_WORD: read_data[15:0] = time_q;
        CMD_WORD: read_data[2:0] = opcode_q;
        CMD_STATUS_WORD: read_data[7:0] = {engine_result, 3'b000, busy};
        CONN_WORD: read_data[8:0] = conn_q;
        DROP_WINDOW_WORD: read_data = drop_window_q;
        DROP_STATE_WORD: read_data = drop_state_q;
        default: read_data = 32'd0;
      endcase
    end
  end

  // Write control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_en_q <= 1'b1;
      time_div_q  <= 16'hFFFF;
    end else if (write_access) begin
      if (bus_addr == CTRL_WORD) begin
        lookup_en_q <= bus_wdata[0];
      end
      if (bus_addr == TIME_DIV_WORD) begin
        time_div_q <= bus_wdata[15:0];
      end
    end
  end

  // Write command registers while the engine is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opcode_q <= 3'd0;
      conn_q   <= 9'd0;
      for (int k = 0; k < 2; k++) begin
        key_src_q[k]   <= 32'd0;
        key_dst_q[k]   <= 32'd0;
        key_ports_q[k] <= 32'd0;
        key_proto_q[k] <= 9'd0;
      end
      for (int i = 0; i < 16; i++) begin
        record_q[i] <= 32'd0;
      end
    end else if (record_load) begin
      for (int i = 0; i < 16; i++) begin
        record_q[i] <= record_data[32*i +: 32];
      end
    end else if (write_access && !busy) begin
      if (bus_addr == CMD_WORD) begin
        opcode_q <= bus_wdata[2:0];
      end
      if (bus_addr == CONN_WORD) begin
        conn_q <= bus_wdata[8:0];
      end
      if (key_word) begin
        case (key_field)
          2'd0: key_src_q[key_number] <= bus_wdata;
          2'd1: key_dst_q[key_number] <= bus_wdata;
          2'd2: key_ports_q[key_number] <= bus_wdata;
          default: key_proto_q[key_number] <= bus_wdata[8:0];
        endcase
      end
      if (record_word) begin
        record_q[record_number] <= bus_wdata;
      end
    end
  end

  // Hold a command until the clear has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending_q <= 1'b0;
    end else if (cmd_write) begin
      cmd_pending_q <= 1'b1;
    end else if (engine_start) begin
      cmd_pending_q <= 1'b0;
    end
  end

  assign engine_start = cmd_pending_q && !clear_active_q;

  // Increment in two 16-bit halves and pick the upper half by the lower carry.
  // Synthesis otherwise builds a 32-bit ripple chain, too slow for the core clock.
  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    logic [16:0] low;
    logic [15:0] high;
    low  = {1'b0, count[15:0]} + 17'd1;
    high = count[31:16] + 16'd1;
    if (count == 32'hFFFF_FFFF) begin
      return count;
    end
    return {low[16] ? high : count[31:16], low[15:0]};
  endfunction

  // Register the drop pulses, so the verdict logic of the tracker does not run
  // straight into the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_window_pulse_q <= 1'b0;
      drop_state_pulse_q  <= 1'b0;
    end else begin
      drop_window_pulse_q <= drop_window_inc;
      drop_state_pulse_q  <= drop_state_inc;
    end
  end

  // Count drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_window_q <= 32'd0;
    end else if (write_access && bus_addr == DROP_WINDOW_WORD) begin
      drop_window_q <= 32'd0;
    end else if (drop_window_pulse_q) begin
      drop_window_q <= saturating_increment(drop_window_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_state_q <= 32'd0;
    end else if (write_access && bus_addr == DROP_STATE_WORD) begin
      drop_state_q <= 32'd0;
    end else if (drop_state_pulse_q) begin
      drop_state_q <= saturating_increment(drop_state_q);
    end
  end

  // Advance the coarse time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= 16'd0;
      time_q     <= 16'd0;
    end else if (prescale_q >= time_div_q) begin
      prescale_q <= 16'd0;
      time_q     <= time_q + 16'd1;
    end else begin
      prescale_q <= prescale_q + 16'd1;
    end
  end

  // Clear the key table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_addr_q   <= 8'd0;
    end else if (clear_active_q) begin
      clear_addr_q <= clear_addr_q + 8'd1;
      if (clear_addr_q == 8'hFF) begin
        clear_active_q <= 1'b0;
      end
    end
  end

  assign lookup_en    = lookup_en_q;
  assign time_now     = time_q;
  assign clear_active = clear_active_q;
  assign clear_addr   = clear_addr_q;

  // Assemble keys and record
  assign key0 = {key_proto_q[0], key_ports_q[0], key_dst_q[0], key_src_q[0]};
  assign key1 = {key_proto_q[1], key_ports_q[1], key_dst_q[1], key_src_q[1]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      record_flat[32*i +: 32] = record_q[i];
    end
  end

  nat_insert_engine #(
    .NUM_WAYS(NUM_WAYS)
  ) u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (engine_start),
    .opcode       (opcode_q),
    .conn         (conn_q),
    .key0         (key0),
    .key1         (key1),
    .record       (record_flat),
    .busy         (engine_busy),
    .result       (engine_result),
    .record_load  (record_load),
    .record_data  (record_data),
    .kt_eng_req   (kt_eng_req),
    .kt_eng_we    (kt_eng_we),
    .kt_eng_way   (kt_eng_way),
    .kt_eng_index (kt_eng_index),
    .kt_eng_wdata (kt_eng_wdata),
    .kt_eng_gnt   (kt_eng_gnt),
    .kt_eng_rdata (kt_eng_rdata),
    .kt_eng_rvalid(kt_eng_rvalid),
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

endmodule

// AHB-Lite register port

module nat_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [11:2] addr_q;
  logic        write_q;
  logic        req_q;
  logic        bus_write_q;
  logic [11:2] bus_addr_q;
  logic [31:0] bus_wdata_q;
  logic        ack_sync;
  logic        core_up_sync;
  logic        address_phase;
  logic        raise_request;
  logic        complete;

  // Synchronize the core handshake
  nat_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (bus_ack),
    .q  (ack_sync)
  );

  nat_sync #(
    .WIDTH(1)
  ) u_core_up_sync (
    .clk(clk),
    .d  (core_up),
    .q  (core_up_sync)
  );

  // Decode transfer events
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && hreadyout_q;
  assign raise_request = rst_n && state_q == REQUEST && core_up_sync && !req_q && !ack_sync;
  assign complete      = state_q == ACKNOWLEDGE && ack_sync;

  // Keep req through a fabric reset until the core has answered it, because an
  // ack still on its way would otherwise be taken for the next transfer. req
  // drops at once while the core is seen down, which also clears it at power-up.
  always_ff @(posedge clk) begin
    if (!core_up_sync || ack_sync) begin
      req_q <= 1'b0;
    end else if (raise_request) begin
      req_q <= 1'b1;
    end
  end

  // Run the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      case (state_q)
        IDLE,
        ERROR_LAST: begin
          hresp_q <= 1'b0;
          state_q <= IDLE;
          if (address_phase) begin
            hreadyout_q <= 1'b0;
            if (ahb_hsize == 3'b010) begin
              state_q <= REQUEST;
            end else begin
              hresp_q <= 1'b1;
              state_q <= ERROR_FIRST;
            end
          end
        end

        // Wait for req and ack low, then raise req for this transfer
        REQUEST: begin
          if (!core_up_sync) begin
            hresp_q <= 1'b1;
            state_q <= ERROR_FIRST;
          end else if (raise_request) begin
            state_q <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (complete) begin
            hreadyout_q <= 1'b1;
            state_q     <= IDLE;
          end else if (!core_up_sync) begin
            hresp_q <= 1'b1;
            state_q <= ERROR_FIRST;
          end
        end

        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state_q     <= ERROR_LAST;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Capture the address phase
  always_ff @(posedge clk) begin
    if (address_phase) begin
      addr_q  <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
  end

  // Load the crossing registers as req rises
  always_ff @(posedge clk) begin
    if (raise_request) begin
      bus_addr_q  <= addr_q;
      bus_write_q <= write_q;
      bus_wdata_q <= ahb_hwdata;
    end
  end

  // Take the read data with the ack
  always_ff @(posedge clk) begin
    if (complete) begin
      hrdata_q <= bus_rdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;
  assign bus_req       = req_q;
  assign bus_write     = bus_write_q;
  assign bus_addr      = bus_addr_q;
  assign bus_wdata     = bus_wdata_q;

endmodule

// Key and record table command engine

module nat_insert_engine #(
  parameter int NUM_WAYS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [2:0]              opcode,
  input  logic [8:0]              conn,
  input  logic [104:0]            key0,
  input  logic [104:0]            key1,
  input  logic [511:0]            record,
  output logic                    busy,
  output logic [3:0]              result,
  output logic                    record_load,
  output logic [511:0]            record_data,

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

  localparam logic [2:0] OP_INSERT       = 3'd1;
  localparam logic [2:0] OP_DELETE       = 3'd2;
  localparam logic [2:0] OP_RECORD_READ  = 3'd3;
  localparam logic [2:0] OP_RECORD_WRITE = 3'd4;

  localparam logic [3:0] RESULT_OK       = 4'd0;
  localparam logic [3:0] RESULT_EXISTS   = 4'd1;
  localparam logic [3:0] RESULT_FULL     = 4'd2;
  localparam logic [3:0] RESULT_NOTFOUND = 4'd3;
  localparam logic [3:0] RESULT_BUSY     = 4'd4;
  localparam logic [3:0] RESULT_BAD      = 4'd5;

  localparam int          MAX_VICTIMS = 8;
  localparam int          PATH_LENGTH = MAX_VICTIMS + 1;
  localparam logic [11:0] WAIT_LAST   = 12'd4095;
  // A delete ends on the 24th edge after its last key table write
  localparam logic [4:0]  DRAIN_LAST  = 5'd23;

  typedef enum logic [3:0] {
    IDLE,
    LOOKUP_HASH,
    LOOKUP_READ,
    LOOKUP_WAIT,
    CHECK_DECIDE,
    PIN_WAIT,
    RECORD_WRITE,
    SEARCH_DECIDE,
    MOVE_WRITE,
    FIND_DECIDE,
    CLEAR_WRITE,
    DRAIN,
    RECORD_READ,
    RECORD_WAIT
  } state_t;

  state_t              state_q;
  state_t              lookup_next_q;
  logic [2:0]          opcode_q;
  logic                second_key_q;
  logic                missing_q;
  logic [3:0]          result_q;
  logic [127:0]        entry_q;
  logic [8:0]          slot_index_q [NUM_WAYS];
  logic [1:0]          capture_way_q;
  logic [1:0]          excluded_q;
  logic [NUM_WAYS-1:0] slot_valid_q;
  logic [NUM_WAYS-1:0] slot_match_q;
  logic [PATH_LENGTH-1:0][1:0] path_way_q;
  logic [PATH_LENGTH-1:0][8:0] path_index_q;
  logic [3:0]          step_q;
  logic [1:0]          key0_way_q;
  logic [8:0]          key0_index_q;
  logic [11:0]         wait_count_q;
  logic [4:0]          since_write_q;
  logic                kt_req_q;
  logic                kt_we_q;
  logic [1:0]          kt_way_q;
  logic                ct_req_q;
  logic                ct_read_q;
  logic                pin_set_q;
  logic                pin_drop_q;
  logic                revisit_q;

  logic [8:0]          slot_hash [NUM_WAYS];
  logic [NUM_WAYS-1:0] read_valid;
  logic [NUM_WAYS-1:0] read_match;
  logic [NUM_WAYS-1:0] free_mask;
  logic [127:0]        captured;
  logic [1:0]          free_way;
  logic [1:0]          match_way;
  logic                revisit;
  logic                search_free;
  logic                search_fail;
  logic                path_push;
  logic                path_pop;
  logic [1:0]          push_way;
  logic [127:0]        new_entry;
  logic                kt_write_done;

  function automatic logic [1:0] next_way(input logic [1:0] way);
    if (way == 2'(NUM_WAYS - 1)) begin
      return 2'd0;
    end
    return way + 2'd1;
  endfunction

  function automatic logic [127:0] key_slot(input logic [104:0] key, input logic direction);
    return {1'b1, 12'd0, direction, conn, key};
  endfunction

  // Hash and compare in every way, with the same hash units as the lookup path
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_slot
    nat_hash #(
      .WAY(w)
    ) u_slot_hash (
      .key_in(entry_q[104:0]),
      .index (slot_hash[w])
    );

    assign read_valid[w] = kt_eng_rdata[128*w + 127];
    assign read_match[w] = read_valid[w] && kt_eng_rdata[128*w +: 105] == entry_q[104:0];
    assign free_mask[w]  = !slot_valid_q[w] && !(step_q != 4'd0 && excluded_q == 2'(w));
    assign kt_eng_index[9*w +: 9] = slot_index_q[w];
  end

  assign captured  = kt_eng_rdata[128*capture_way_q +: 128];
  assign new_entry = second_key_q ? key_slot(key1, 1'b1) : key_slot(key0, 1'b0);

  // Pick the lowest free and the lowest matching way
  always_comb begin
    free_way  = 2'd0;
    match_way = 2'd0;
    for (int w = NUM_WAYS - 1; w >= 0; w--) begin
      if (free_mask[w]) begin
        free_way = 2'(w);
      end
      if (slot_match_q[w]) begin
        match_way = 2'(w);
      end
    end
  end

  // Check the victim slot against the path. Its inputs settle in the hash cycle
  // and hold until the decision, so the result is registered to shorten that cycle.
  always_comb begin
    revisit = 1'b0;
    for (int m = 0; m < MAX_VICTIMS; m++) begin
      if (4'(m) < step_q && path_way_q[m] == capture_way_q && path_index_q[m] == slot_index_q[capture_way_q]) begin
        revisit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    revisit_q <= revisit;
  end

  // Keep the path as a stack with the newest slot on top. The moves run newest
  // first, so they only read the top three entries and need no index mux.
  assign search_free = free_mask != '0;
  assign search_fail = !search_free && (step_q == 4'(MAX_VICTIMS) || revisit_q);
  assign path_push   = state_q == SEARCH_DECIDE && !search_fail;
  assign path_pop    = state_q == MOVE_WRITE && kt_eng_gnt && step_q != 4'd0;
  assign push_way    = search_free ? free_way : capture_way_q;

  always_ff @(posedge clk) begin
    if (path_push) begin
      path_way_q[0]   <= push_way;
      path_index_q[0] <= slot_index_q[push_way];
      for (int m = 1; m < PATH_LENGTH; m++) begin
        path_way_q[m]   <= path_way_q[m-1];
        path_index_q[m] <= path_index_q[m-1];
      end
    end else if (path_pop) begin
      for (int m = 0; m < PATH_LENGTH - 1; m++) begin
        path_way_q[m]   <= path_way_q[m+1];
        path_index_q[m] <= path_index_q[m+1];
      end
    end
  end

  assign kt_write_done = kt_req_q && kt_we_q && kt_eng_gnt;

  // Run the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      result_q   <= RESULT_OK;
      kt_req_q   <= 1'b0;
      kt_we_q    <= 1'b0;
      ct_req_q   <= 1'b0;
      ct_read_q  <= 1'b0;
      pin_set_q  <= 1'b0;
      pin_drop_q <= 1'b0;
    end else begin
      pin_set_q  <= 1'b0;
      pin_drop_q <= 1'b0;

      if (kt_write_done) begin
        since_write_q <= 5'd0;
      end else if (since_write_q != 5'd31) begin
        since_write_q <= since_write_q + 5'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            opcode_q      <= opcode;
            second_key_q  <= 1'b0;
            missing_q     <= 1'b0;
            since_write_q <= 5'd31;
            wait_count_q  <= 12'd0;
            entry_q       <= key_slot(key0, 1'b0);
            case (opcode)
              OP_INSERT: begin
                lookup_next_q <= CHECK_DECIDE;
                state_q       <= LOOKUP_HASH;
              end
              OP_DELETE: begin
                lookup_next_q <= FIND_DECIDE;
                state_q       <= LOOKUP_HASH;
              end
              OP_RECORD_READ: begin
                ct_req_q  <= 1'b1;
                ct_read_q <= 1'b1;
                state_q   <= RECORD_READ;
              end
              OP_RECORD_WRITE: begin
                ct_req_q  <= 1'b1;
                ct_read_q <= 1'b0;
                state_q   <= RECORD_WRITE;
              end
              default: begin
                result_q <= RESULT_BAD;
              end
            endcase
          end
        end

        // Read the slots of the entry in every way
        LOOKUP_HASH: begin
          for (int w = 0; w < NUM_WAYS; w++) begin
            slot_index_q[w] <= slot_hash[w];
          end
          kt_req_q <= 1'b1;
          kt_we_q  <= 1'b0;
          state_q  <= LOOKUP_READ;
        end

        LOOKUP_READ: begin
          if (kt_eng_gnt) begin
            kt_req_q <= 1'b0;
            state_q  <= LOOKUP_WAIT;
          end
        end

        LOOKUP_WAIT: begin
          if (kt_eng_rvalid) begin
            slot_valid_q <= read_valid;
            slot_match_q <= read_match;
            entry_q      <= captured;
            state_q      <= lookup_next_q;
            if (lookup_next_q == MOVE_WRITE) begin
              kt_way_q <= path_way_q[0];
              for (int w = 0; w < NUM_WAYS; w++) begin
                slot_index_q[w] <= path_index_q[0];
              end
              kt_req_q <= 1'b1;
              kt_we_q  <= 1'b1;
            end
          end
        end

        // Stop early when either key is present
        CHECK_DECIDE: begin
          if (slot_match_q != '0) begin
            result_q <= RESULT_EXISTS;
            state_q  <= IDLE;
          end else if (!second_key_q) begin
            second_key_q <= 1'b1;
            entry_q      <= key_slot(key1, 1'b1);
            state_q      <= LOOKUP_HASH;
          end else begin
            state_q <= PIN_WAIT;
          end
        end

        PIN_WAIT: begin
          if (!pin_busy) begin
            ct_req_q  <= 1'b1;
            ct_read_q <= 1'b0;
            state_q   <= RECORD_WRITE;
          end else if (wait_count_q == WAIT_LAST) begin
            result_q <= RESULT_BUSY;
            state_q  <= IDLE;
          end else begin
            wait_count_q <= wait_count_q + 12'd1;
          end
        end

        // Write columns 0 and 1, then pin the seed for an insert
        RECORD_WRITE: begin
          if (ct_eng_gnt) begin
            ct_req_q <= 1'b0;
            if (opcode_q == OP_RECORD_WRITE) begin
              result_q <= RESULT_OK;
              state_q  <= IDLE;
            end else begin
              pin_set_q     <= 1'b1;
              second_key_q  <= 1'b0;
              entry_q       <= key_slot(key0, 1'b0);
              step_q        <= 4'd0;
              capture_way_q <= 2'd0;
              lookup_next_q <= SEARCH_DECIDE;
              state_q       <= LOOKUP_HASH;
            end
          end
        end

        // Extend the cuckoo path by one slot. The lookup has already replaced the
        // entry with the victim, so on a free slot the entry is built again or read
        // back from the previous path slot. This keeps the table read data off the
        // enable of the 128-bit entry register.
        SEARCH_DECIDE: begin
          if (search_free && step_q == 4'd0) begin
            entry_q  <= new_entry;
            kt_way_q <= free_way;
            kt_req_q <= 1'b1;
            kt_we_q  <= 1'b1;
            state_q  <= MOVE_WRITE;
          end else if (search_free) begin
            capture_way_q <= path_way_q[0];
            for (int w = 0; w < NUM_WAYS; w++) begin
              slot_index_q[w] <= path_index_q[0];
            end
            kt_req_q      <= 1'b1;
            kt_we_q       <= 1'b0;
            lookup_next_q <= MOVE_WRITE;
            state_q       <= LOOKUP_READ;
          end else if (search_fail) begin
            if (second_key_q) begin
              entry_q  <= 128'd0;
              kt_way_q <= key0_way_q;
              for (int w = 0; w < NUM_WAYS; w++) begin
                slot_index_q[w] <= key0_index_q;
              end
              kt_req_q <= 1'b1;
              kt_we_q  <= 1'b1;
              state_q  <= CLEAR_WRITE;
            end else begin
              pin_drop_q <= 1'b1;
              result_q   <= RESULT_FULL;
              state_q    <= IDLE;
            end
          end else begin
            excluded_q    <= capture_way_q;
            capture_way_q <= next_way(capture_way_q);
            step_q        <= step_q + 4'd1;
            state_q       <= LOOKUP_HASH;
          end
        end

        // Move entries from the end of the path back to its start. Each victim is
        // read again from its old slot rather than kept from the search, which
        // saves eight 128-bit registers.
        MOVE_WRITE: begin
          if (kt_eng_gnt) begin
            kt_req_q <= 1'b0;
            if (step_q == 4'd0) begin
              if (second_key_q) begin
                result_q <= RESULT_OK;
                state_q  <= IDLE;
              end else begin
                key0_way_q    <= path_way_q[0];
                key0_index_q  <= path_index_q[0];
                second_key_q  <= 1'b1;
                entry_q       <= key_slot(key1, 1'b1);
                capture_way_q <= 2'd0;
                lookup_next_q <= SEARCH_DECIDE;
                state_q       <= LOOKUP_HASH;
              end
            end else if (step_q == 4'd1) begin
              entry_q  <= new_entry;
              step_q   <= 4'd0;
              kt_way_q <= path_way_q[1];
              for (int w = 0; w < NUM_WAYS; w++) begin
                slot_index_q[w] <= path_index_q[1];
              end
              kt_req_q <= 1'b1;
            end else begin
              step_q        <= step_q - 4'd1;
              capture_way_q <= path_way_q[2];
              for (int w = 0; w < NUM_WAYS; w++) begin
                slot_index_q[w] <= path_index_q[2];
              end
              kt_req_q      <= 1'b1;
              kt_we_q       <= 1'b0;
              lookup_next_q <= MOVE_WRITE;
              state_q       <= LOOKUP_READ;
            end
          end
        end

        // Clear the slot of a deleted key
        FIND_DECIDE: begin
          if (slot_match_q != '0) begin
            entry_q  <= 128'd0;
            kt_way_q <= match_way;
            kt_req_q <= 1'b1;
            kt_we_q  <= 1'b1;
            state_q  <= CLEAR_WRITE;
          end else if (!second_key_q) begin
            missing_q    <= 1'b1;
            second_key_q <= 1'b1;
            entry_q      <= key_slot(key1, 1'b1);
            state_q      <= LOOKUP_HASH;
          end else begin
            missing_q <= 1'b1;
            state_q   <= DRAIN;
          end
        end

        CLEAR_WRITE: begin
          if (kt_eng_gnt) begin
            kt_req_q <= 1'b0;
            if (opcode_q == OP_DELETE && !second_key_q) begin
              second_key_q <= 1'b1;
              entry_q      <= key_slot(key1, 1'b1);
              state_q      <= LOOKUP_HASH;
            end else begin
              state_q <= DRAIN;
            end
          end
        end

        // End once no packet can still use the connection. The pin is dropped
        // only here, because a packet that found a key just before it was
        // cleared reaches the tracker up to six cycles later and needs the seed.
        DRAIN: begin
          if (since_write_q >= DRAIN_LAST) begin
            pin_drop_q <= 1'b1;
            if (opcode_q == OP_INSERT) begin
              result_q <= RESULT_FULL;
            end else if (missing_q) begin
              result_q <= RESULT_NOTFOUND;
            end else begin
              result_q <= RESULT_OK;
            end
            state_q <= IDLE;
          end
        end

        RECORD_READ: begin
          if (ct_eng_gnt) begin
            ct_req_q <= 1'b0;
            state_q  <= RECORD_WAIT;
          end else if (wait_count_q == WAIT_LAST) begin
            ct_req_q <= 1'b0;
            result_q <= RESULT_BUSY;
            state_q  <= IDLE;
          end else begin
            wait_count_q <= wait_count_q + 12'd1;
          end
        end

        RECORD_WAIT: begin
          if (ct_eng_rvalid) begin
            result_q <= RESULT_OK;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy         = state_q != IDLE;
  assign result       = result_q;
  assign record_load  = state_q == RECORD_WAIT && ct_eng_rvalid;
  assign record_data  = ct_eng_rdata;

  assign kt_eng_req   = kt_req_q;
  assign kt_eng_we    = kt_we_q;
  assign kt_eng_way   = kt_way_q;
  assign kt_eng_wdata = entry_q;

  assign ct_eng_req   = ct_req_q;
  assign ct_eng_read  = ct_read_q;
  assign ct_eng_index = conn;
  assign ct_eng_wdata = record[255:0];
  assign pin_set      = pin_set_q;
  assign pin_index    = conn;
  assign pin_seed     = record[511:256];
  assign pin_drop     = pin_drop_q;

endmodule

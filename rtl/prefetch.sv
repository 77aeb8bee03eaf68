// Per-leaf refill address generation and prefetch buffers.
module prefetch #(
  parameter int MERGE_WAYS = 8
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // pass control, stable from pass_start until pass_done
  input  logic                            pass_start,
  input  logic                            pass_slot,
  input  logic                            pass_src_buffer,
  input  logic                            pass_first,
  input  logic [8:0]                      pass_count,
  input  logic [9:0]                      pass_run_length,

  // refill requests and returns
  output logic [MERGE_WAYS-1:0]           leaf_req_valid,
  output logic [MERGE_WAYS-1:0][2:0]      leaf_req_bank,
  output logic [MERGE_WAYS-1:0][6:0]      leaf_req_row,
  input  logic [MERGE_WAYS-1:0]           leaf_req_grant,
  input  logic [MERGE_WAYS-1:0]           leaf_ret_valid,
  input  logic [MERGE_WAYS-1:0][55:0]     leaf_ret_key,

  // leaf heads to the merge tree
  output logic [MERGE_WAYS-1:0]           leaf_head_valid,
  output logic [MERGE_WAYS-1:0]           leaf_head_end,
  output logic [MERGE_WAYS-1:0][55:0]     leaf_head_key,
  input  logic [MERGE_WAYS-1:0]           leaf_pop
);

  localparam logic [2:0] STRIPE_STEP = 3'((2 * MERGE_WAYS) % 8);

  // Positions are kept wide enough for a run start past the vector end.
  logic [11:0] count;
  logic [11:0] run_length;
  logic [11:0] group_length;

  assign count      = {3'b000, pass_count};
  assign run_length = {2'b00, pass_run_length};

  // End position of the run that starts at start, clipped to the vector.
  function automatic logic [11:0] run_end(input logic [11:0] start, input logic [11:0] length, input logic [11:0] total);
    logic [11:0] full_end;
    full_end = start + length;
    if (start >= total) begin
      return start;
    end else if (full_end > total) begin
      return total;
    end else begin
      return full_end;
    end
  endfunction

  // GROUP LENGTH
  always_ff @(posedge clk) begin
    if (pass_start) begin
      group_length <= 12'(run_length * MERGE_WAYS);
    end
  end

  for (genvar i = 0; i < MERGE_WAYS; i++) begin : g_leaf

    localparam logic [2:0] FIRST_STRIPE = 3'((2 * i) % 8);

    logic [11:0] offset;

    logic        request_active;
    logic [11:0] request_base;
    logic [11:0] request_start;
    logic [11:0] request_position;
    logic [11:0] request_end;
    logic [2:0]  request_stripe;
    logic [2:0]  request_bank;
    logic [11:0] request_next_base;
    logic [11:0] request_next_start;
    logic        request_run_done;
    logic        issue;
    logic [3:0]  occupancy;

    logic [11:0] pop_base;
    logic [11:0] pop_start;
    logic [11:0] pop_position;
    logic [11:0] pop_end;
    logic [11:0] pop_next_base;
    logic [11:0] pop_next_start;
    logic        pop_record;
    logic        pop_marker;
    logic        head_full;
    logic        head_end;
    logic [55:0] head_key;

    logic [6:0][55:0] store;
    logic [7:0][55:0] store_view;
    logic [2:0]  store_count;
    logic [2:0]  store_read;
    logic [2:0]  store_write;
    logic        return_to_head;
    logic        return_to_store;
    logic        store_to_head;

    assign offset = 12'(run_length * i);

    // REQUEST ADDRESSES
    // A network run sits in one bank. A merged run is striped, starting on
    // bank 2r mod 8 for run r, one bank a record.
    assign request_next_base  = request_base + group_length;
    assign request_next_start = request_start + group_length;
    assign request_run_done   = request_position == request_end;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        request_active <= 1'b0;
      end else if (pass_start) begin
        request_active   <= 1'b1;
        request_base     <= '0;
        request_start    <= offset;
        request_position <= offset;
        request_end      <= run_end(offset, run_length, count);
        request_stripe   <= FIRST_STRIPE;
        request_bank     <= FIRST_STRIPE;
      end else if (request_active & request_run_done) begin
        request_active   <= request_next_base < count;
        request_base     <= request_next_base;
        request_start    <= request_next_start;
        request_position <= request_next_start;
        request_end      <= run_end(request_next_start, run_length, count);
        request_stripe   <= request_stripe + STRIPE_STEP;
        request_bank     <= request_stripe + STRIPE_STEP;
      end else if (issue) begin
        request_position <= request_position + 12'd1;
        request_bank     <= request_bank + 3'd1;
      end
    end

    // REQUEST REGISTER
    // A request stays until its bank grants it. The credit is taken when
    // the request is loaded and given back when its record is popped.
    assign issue = request_active & ~request_run_done & (occupancy != 4'd8) & (~leaf_req_valid[i] | leaf_req_grant[i]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        leaf_req_valid[i] <= 1'b0;
      end else if (issue) begin
        leaf_req_valid[i] <= 1'b1;
      end else if (leaf_req_grant[i]) begin
        leaf_req_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        if (pass_first) begin
          leaf_req_bank[i] <= request_position[5:3];
          leaf_req_row[i]  <= {pass_slot, pass_src_buffer, request_position[7:6], request_position[2:0]};
        end else begin
          leaf_req_bank[i] <= request_bank;
          leaf_req_row[i]  <= {pass_slot, pass_src_buffer, request_position[7:3]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        occupancy <= '0;
      end else if (issue & ~pop_record) begin
        occupancy <= occupancy + 4'd1;
      end else if (pop_record & ~issue) begin
        occupancy <= occupancy - 4'd1;
      end
    end

    // RUN BOUNDARIES AT THE HEAD
    // The head shows an end marker once the run's last record is popped.
    // An empty run shows it at once, and the next run's records may already
    // wait behind it.
    assign pop_record     = leaf_pop[i] & ~head_end;
    assign pop_marker     = leaf_pop[i] & head_end;
    assign pop_next_base  = pop_base + group_length;
    assign pop_next_start = pop_start + group_length;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_end <= 1'b0;
      end else if (pass_start) begin
        head_end     <= offset >= count;
        pop_base     <= '0;
        pop_start    <= offset;
        pop_position <= offset;
        pop_end      <= run_end(offset, run_length, count);
      end else if (pop_marker) begin
        head_end     <= (pop_next_base < count) & (pop_next_start >= count);
        pop_base     <= pop_next_base;
        pop_start    <= pop_next_start;
        pop_position <= pop_next_start;
        pop_end      <= run_end(pop_next_start, run_length, count);
      end else if (pop_record) begin
        head_end     <= (pop_position + 12'd1) == pop_end;
        pop_position <= pop_position + 12'd1;
      end
    end

    // BUFFER
    // The head is a register of its own in front of seven stored records,
    // so the merge node compares registered keys.
    assign store_to_head   = pop_record & (store_count != 3'd0);
    assign return_to_head  = leaf_ret_valid[i] & (~head_full | (pop_record & (store_count == 3'd0)));
    assign return_to_store = leaf_ret_valid[i] & ~return_to_head;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_full <= 1'b0;
      end else if (pop_record) begin
        head_full <= store_to_head | leaf_ret_valid[i];
      end else if (leaf_ret_valid[i]) begin
        head_full <= 1'b1;
      end
    end

    // The read index never reaches 7. It is given a copy of entry 6 anyway,
    // so that no read falls past the end and gives an unknown value.
    assign store_view = {store[6], store};

    always_ff @(posedge clk) begin
      if (store_to_head) begin
        head_key <= store_view[store_read];
      end else if (return_to_head) begin
        head_key <= leaf_ret_key[i];
      end
    end

    always_ff @(posedge clk) begin
      if (return_to_store) begin
        store[store_write] <= leaf_ret_key[i];
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        store_count <= '0;
        store_read  <= '0;
        store_write <= '0;
      end else begin
        if (return_to_store & ~store_to_head) begin
          store_count <= store_count + 3'd1;
        end else if (store_to_head & ~return_to_store) begin
          store_count <= store_count - 3'd1;
        end
        if (store_to_head) begin
          store_read <= (store_read == 3'd6) ? 3'd0 : store_read + 3'd1;
        end
        if (return_to_store) begin
          store_write <= (store_write == 3'd6) ? 3'd0 : store_write + 3'd1;
        end
      end
    end

    assign leaf_head_valid[i] = head_full | head_end;
    assign leaf_head_end[i]   = head_end;
    assign leaf_head_key[i]   = head_key;

  end

endmodule

// Vector slots, pass schedule and clock-gate enables.
module sequencer #(
  parameter int MERGE_WAYS = 8
) (
  input  logic        clk,
  input  logic        core_reset,

  // wake-up detector
  input  logic        host_tvalid,

  // vector slots
  output logic [1:0]  slot_free,
  input  logic        vec_open,
  input  logic        vec_open_slot,
  input  logic        vec_close,
  input  logic        vec_close_slot,
  input  logic [8:0]  vec_close_count,
  input  logic        vec_close_op,
  input  logic [5:0]  vec_close_max_entries,
  input  logic [7:0]  vec_close_tag,
  input  logic        runs_written,
  input  logic        runs_written_slot,

  // pass control
  output logic        pass_start,
  output logic        pass_slot,
  output logic        pass_src_buffer,
  output logic        pass_first,
  output logic        pass_last,
  output logic [8:0]  pass_count,
  output logic [9:0]  pass_run_length,
  input  logic        pass_done,

  // pack context
  output logic        pk_ctx_push,
  output logic        pk_ctx_slot,
  output logic        pk_ctx_op,
  output logic [5:0]  pk_ctx_max_entries,
  output logic [7:0]  pk_ctx_tag,
  output logic [7:0]  pk_ctx_seq,
  input  logic        pk_slot_done,
  input  logic        pk_slot_done_slot,

  // clock-gate enables
  input  logic        ingress_busy,
  input  logic        network_busy,
  input  logic        pack_busy,
  output logic        gate_en_ingress,
  output logic        gate_en_xbar,
  output logic        gate_en_payload,
  output logic        gate_en_merge,
  output logic        gate_en_pack
);

  logic              host_seen;

  // Slot state and context
  logic [1:0]        slot_busy;
  logic [1:0]        slot_closed;
  logic [1:0]        slot_written;
  logic [1:0]        slot_merged;
  logic [1:0]        slot_ready;
  logic [1:0]        slot_waiting;
  logic [1:0][8:0]   slot_count;
  logic [1:0]        slot_op;
  logic [1:0][5:0]   slot_max_entries;
  logic [1:0][7:0]   slot_tag;
  logic [1:0][7:0]   slot_seq;
  logic [7:0]        next_seq;
  logic              turn;                // slot whose vector merges next

  // Pass schedule
  logic              pass_active;
  logic              start_first;
  logic              start_next;
  logic              first_is_last;
  logic              next_is_last;
  logic [15:0]       next_run_length;
  logic              start_slot;
  logic              start_last;

  // WAKE-UP DETECTOR
  always_ff @(posedge clk) begin
    if (core_reset) begin
      host_seen <= 1'b0;
    end else begin
      host_seen <= host_tvalid;
    end
  end

  // SLOTS
  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic opened;
    logic closed;
    logic written;
    logic done;

    assign opened  = vec_open & (vec_open_slot == 1'(s));
    assign closed  = vec_close & (vec_close_slot == 1'(s));
    assign written = runs_written & (runs_written_slot == 1'(s));
    assign done    = pk_slot_done & (pk_slot_done_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (core_reset | done) begin
        slot_busy[s]    <= 1'b0;
        slot_closed[s]  <= 1'b0;
        slot_written[s] <= 1'b0;
        slot_merged[s]  <= 1'b0;
      end else begin
        if (opened) begin
          slot_busy[s] <= 1'b1;
        end
        if (closed) begin
          slot_closed[s] <= 1'b1;
        end
        if (written) begin
          slot_written[s] <= 1'b1;
        end
        if (start_last & (start_slot == 1'(s))) begin
          slot_merged[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_seq[s] <= '0;
      end else if (opened) begin
        slot_seq[s] <= next_seq;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_count[s]       <= '0;
        slot_op[s]          <= 1'b0;
        slot_max_entries[s] <= '0;
        slot_tag[s]         <= '0;
      end else if (closed) begin
        slot_count[s]       <= vec_close_count;
        slot_op[s]          <= vec_close_op;
        slot_max_entries[s] <= vec_close_max_entries;
        slot_tag[s]         <= vec_close_tag;
      end
    end

    assign slot_ready[s]   = slot_busy[s] & slot_closed[s] & slot_written[s] & ~slot_merged[s];
    assign slot_waiting[s] = slot_busy[s] & ~slot_merged[s];

  end

  assign slot_free = ~slot_busy;

  // SEQUENCE NUMBER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_seq <= '0;
    end else if (vec_open) begin
      next_seq <= next_seq + 8'd1;
    end
  end

  // MERGE ORDER
  // Vectors merge in the order they opened. The other slot can only hold a
  // younger vector while one waits.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= 1'b0;
    end else if (start_last) begin
      turn <= ~start_slot;
    end else if (vec_open & ~slot_waiting[~vec_open_slot]) begin
      turn <= vec_open_slot;
    end
  end

  // PASS SCHEDULE
  // A vector of n records has ceil(n/8) runs. Each pass merges groups of
  // MERGE_WAYS runs, so run length grows by MERGE_WAYS a pass, and the pass
  // whose groups cover the vector in one run is the last.
  assign start_first     = ~pass_active & slot_ready[turn];
  assign start_next      = pass_done & ~pass_last;
  assign first_is_last   = {7'd0, slot_count[turn]} <= 16'(8 * MERGE_WAYS);
  assign next_run_length = 16'(pass_run_length * MERGE_WAYS);
  assign next_is_last    = {7'd0, pass_count} <= 16'(next_run_length * MERGE_WAYS);
  assign start_slot      = start_first ? turn : pass_slot;
  assign start_last      = (start_first & first_is_last) | (start_next & next_is_last);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_active <= 1'b0;
      pass_start  <= 1'b0;
      pk_ctx_push <= 1'b0;
    end else begin
      pass_active <= start_first | (pass_active & ~(pass_done & pass_last));
      pass_start  <= start_first | start_next;
      pk_ctx_push <= start_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_slot       <= 1'b0;
      pass_src_buffer <= 1'b0;
      pass_first      <= 1'b0;
      pass_last       <= 1'b0;
      pass_run_length <= '0;
    end else if (start_first) begin
      pass_slot       <= turn;
      pass_src_buffer <= 1'b0;
      pass_first      <= 1'b1;
      pass_last       <= first_is_last;
      pass_run_length <= 10'd8;
    end else if (start_next) begin
      pass_src_buffer <= ~pass_src_buffer;
      pass_first      <= 1'b0;
      pass_last       <= next_is_last;
      pass_run_length <= next_run_length[9:0];
    end
  end

  assign pass_count = slot_count[pass_slot];

  // PACK CONTEXT
  assign pk_ctx_slot        = pass_slot;
  assign pk_ctx_op          = slot_op[pass_slot];
  assign pk_ctx_max_entries = slot_max_entries[pass_slot];
  assign pk_ctx_tag         = slot_tag[pass_slot];
  assign pk_ctx_seq         = slot_seq[pass_slot];

  // CLOCK-GATE ENABLES
  // Each enable is an OR of registers, so it cannot glitch.
  assign gate_en_ingress = host_seen | ingress_busy | network_busy;
  assign gate_en_xbar    = network_busy | pass_active;
  assign gate_en_merge   = pass_active;
  assign gate_en_pack    = pack_busy | pk_ctx_push | (pass_active & pass_last);
  assign gate_en_payload = host_seen | ingress_busy | pack_busy | pk_ctx_push | (pass_active & pass_last);

endmodule

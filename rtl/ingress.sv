// Host port: beats to payload writes, sort records and groups of eight.
module ingress (
  input  logic             clk,
  input  logic             core_reset,

  // host port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]     host_tdata,    // bits 127:112 and 255:240 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             host_tvalid,
  input  logic             host_tlast,
  input  logic [2:0]       host_tuser,
  output logic             host_tready,

  // configuration
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic [5:0]       cfg_max_entries,
  input  logic [7:0]       cfg_tag,

  // sequencer
  input  logic [1:0]       slot_free,
  output logic             vec_open,
  output logic             vec_open_slot,
  output logic             vec_close,
  output logic             vec_close_slot,
  output logic [8:0]       vec_close_count,
  output logic             vec_close_op,
  output logic [5:0]       vec_close_max_entries,
  output logic [7:0]       vec_close_tag,

  // payload writes
  output logic [1:0]       pl_wr_en,
  output logic             pl_wr_slot,
  output logic [6:0]       pl_wr_row,
  output logic [1:0][63:0] pl_wr_data,

  // groups to the network
  output logic             grp_valid,
  output logic [7:0][63:0] grp_records,
  output logic [3:0]       grp_count,
  output logic [4:0]       grp_run,
  output logic             grp_slot,
  output logic             grp_last,
  input  logic             grp_ready,

  // status
  output logic             ingress_busy,
  output logic [31:0]      stat_elements,
  output logic [7:0]       stat_overlong,
  output logic [7:0]       stat_truncated
);

  typedef struct packed {
    logic [5:0]  max_entries;             // configuration held when the beat was accepted
    logic [7:0]  tag;
    logic        first;
    logic        upper;                   // upper element valid, read on the last beat
    logic        op;
    logic        last;
    logic [47:0] odd_address;
    logic [63:0] odd_data;
    logic [47:0] even_address;
    logic [63:0] even_data;
  } beat_t;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,                       // no vector open, beats without a first marker are dropped
    OPEN    = 2'd1,
    FULL    = 2'd2,                       // closed at 256 elements without host_tlast
    DISCARD = 2'd3                        // overlong, dropping beats up to host_tlast
  } mode_t;

  // Pin registers
  beat_t       pin_beat;
  logic        pin_valid;
  logic        pin_ready;
  logic        pin_taken;
  logic        ready_reg;
  logic        asleep;                    // busy was low, so the clock may have stopped

  // Beat buffer
  beat_t [1:0] buffer_beat;
  logic        buffer_read;
  logic        buffer_write;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_push;
  logic        buffer_pop;

  // Head beat
  beat_t       head;
  logic        head_valid;
  logic        head_from_buffer;

  // Vector state
  mode_t       mode;
  mode_t       mode_next;
  logic        vector_slot;
  logic [8:0]  element_count;
  logic        vector_op;
  logic [5:0]  vector_max_entries;
  logic [7:0]  vector_tag;
  logic [4:0]  run;
  logic [1:0]  claimed;                   // opened here, not yet taken off slot_free
  logic [1:0]  claimed_next;

  // Decode
  logic [2:0]  position;
  logic        upper_valid;
  logic [1:0]  beat_elements;
  logic [8:0]  count_after;
  logic        element_closes;
  logic        element_completes;
  logic [1:0]  free_slots;
  logic        new_slot;
  logic        can_start;
  logic        pending_free;
  logic        pending_unreleased;
  logic [55:0] even_key;
  logic [55:0] odd_key;

  // Actions
  logic        do_start;
  logic        do_element;
  logic        do_truncate;
  logic        do_overlong;
  logic        do_drop;
  logic        do_reopen;
  logic        do_release;
  logic        consume;
  logic        group_move;
  logic        group_closes;
  logic [3:0]  group_count;

  // Group assembly
  logic [7:0][55:0] assembly_key;
  logic [7:0]       assembly_pad;          // record past the count, sent as all ones
  logic [7:0][55:0] assembly_key_next;
  logic [7:0]       assembly_pad_next;

  // Pending group
  logic             pending_valid;
  logic             pending_final;         // known whether it is the vector's last
  logic             pending_last;
  logic [7:0][55:0] pending_key;
  logic [7:0]       pending_pad;
  logic [3:0]       pending_count;
  logic [4:0]       pending_run;
  logic             pending_slot;
  logic             group_send;

  // Ready and busy
  logic        ready_next;
  logic        busy_next;
  logic        allow;
  logic        room;
  logic        awake;
  logic        close_waiting;             // a last or first beat accepted and not yet decoded
  logic [1:0]  first_waiting;             // first beats accepted and not yet decoded
  logic [1:0]  open_slots;                // free and not claimed by a start

  // PIN REGISTERS
  // A first beat can wait in the buffer for a slot, so the configuration
  // travels with it from the cycle it is accepted.
  always_ff @(posedge clk) begin
    pin_beat.max_entries  <= cfg_max_entries;
    pin_beat.tag          <= cfg_tag;
    pin_beat.first        <= host_tuser[2];
    pin_beat.upper        <= host_tuser[1];
    pin_beat.op           <= host_tuser[0];
    pin_beat.last         <= host_tlast;
    pin_beat.odd_address  <= host_tdata[239:192];
    pin_beat.odd_data     <= host_tdata[191:128];
    pin_beat.even_address <= host_tdata[111:64];
    pin_beat.even_data    <= host_tdata[63:0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= host_tvalid;
      pin_ready <= ready_reg;
    end
  end

  assign pin_taken = pin_valid & pin_ready;

  // HEAD BEAT
  // A beat that cannot be taken at once waits in a two-entry buffer, which
  // covers the beat on the pins and the one behind it.
  assign head_from_buffer = buffer_count != 2'd0;
  assign head             = head_from_buffer ? buffer_beat[buffer_read] : pin_beat;
  assign head_valid       = head_from_buffer | pin_taken;

  // DECODE
  assign position          = element_count[2:0];
  assign upper_valid       = ~head.last | head.upper;
  assign beat_elements     = upper_valid ? 2'd2 : 2'd1;
  assign count_after       = element_count + {7'd0, beat_elements};
  assign element_closes    = head.last | (element_count == 9'd254);
  assign element_completes = (position == 3'd6) | element_closes;

  assign free_slots = slot_free & ~claimed;
  assign new_slot   = ~free_slots[0];
  assign can_start  = cfg_valid & cfg_enable & (|free_slots);

  assign group_send         = pending_valid & pending_final & grp_ready;
  assign pending_free       = ~pending_valid | group_send;
  assign pending_unreleased = pending_valid & ~pending_final;

  assign even_key = {head.even_address, element_count[7:0]};
  assign odd_key  = {head.odd_address, element_count[7:0] | 8'd1};

  // ACTIONS
  // A first beat inside an open vector is used twice: once to close the
  // open vector, then again as the start of the next one.
  assign do_start    = head_valid & (mode == IDLE) & head.first & can_start & (~head.last | pending_free);
  assign do_element  = head_valid & (mode == OPEN) & ~head.first & (~element_completes | pending_free);
  assign do_truncate = head_valid & (mode == OPEN) & head.first & ~pending_unreleased & ((position == 3'd0) | pending_free);
  assign do_overlong = head_valid & (mode == FULL) & ~head.first;
  assign do_drop     = head_valid & ((mode == IDLE) | (mode == DISCARD)) & ~head.first;
  assign do_reopen   = head_valid & ((mode == FULL) | (mode == DISCARD)) & head.first;
  assign do_release  = head_valid & (mode == OPEN) & pending_unreleased;
  assign consume     = do_start | do_element | do_overlong | do_drop;

  assign group_move   = (do_start & head.last) | (do_element & element_completes) | (do_truncate & (position != 3'd0));
  assign group_closes = ~do_element | element_closes;
  assign group_count  = do_truncate ? {1'b0, position} : {1'b0, position} + {2'd0, beat_elements};

  always_comb begin
    mode_next = mode;
    if (do_start) begin
      mode_next = head.last ? IDLE : OPEN;
    end else if (do_element & head.last) begin
      mode_next = IDLE;
    end else if (do_element & element_closes) begin
      mode_next = FULL;
    end else if (do_truncate | do_reopen) begin
      mode_next = IDLE;
    end else if (do_overlong) begin
      mode_next = head.last ? IDLE : DISCARD;
    end else if (do_drop & head.last & (mode == DISCARD)) begin
      mode_next = IDLE;
    end
  end

  // BEAT BUFFER
  assign buffer_pop        = head_from_buffer & consume;
  assign buffer_push       = pin_taken & (head_from_buffer | ~consume);
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_count <= 2'd0;
      buffer_read  <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_pop) begin
        buffer_read <= ~buffer_read;
      end
      if (buffer_push) begin
        buffer_write <= ~buffer_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_beat[buffer_write] <= pin_beat;
    end
  end

  // VECTOR STATE
  // Count and run are zero whenever no vector is open, so a first beat
  // takes index 0 and run 0 without a separate path.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode <= IDLE;
    end else begin
      mode <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | (mode_next != OPEN)) begin
      element_count <= 9'd0;
      run           <= 5'd0;
    end else if (do_start | do_element) begin
      element_count <= count_after;
      if (element_completes) begin
        run <= run + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      vector_slot        <= new_slot;
      vector_op          <= head.op;
      vector_max_entries <= head.max_entries;
      vector_tag         <= head.tag;
    end
  end

  // SLOT CLAIMS
  // The sequencer takes an opened slot off slot_free one cycle after
  // vec_open, so the slot is held here until then.
  always_comb begin
    claimed_next = claimed & slot_free;
    if (do_start) begin
      claimed_next[new_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= 2'b00;
    end else begin
      claimed <= claimed_next;
    end
  end

  // GROUP ASSEMBLY
  always_comb begin
    assembly_key_next = assembly_key;
    assembly_pad_next = assembly_pad;
    for (int i = 0; i < 8; i++) begin
      if ((position == 3'(i)) & (do_start | do_element)) begin
        assembly_key_next[i] = even_key;
        assembly_pad_next[i] = 1'b0;
      end
      if (((position | 3'd1) == 3'(i)) & (do_start | do_element) & upper_valid) begin
        assembly_key_next[i] = odd_key;
        assembly_pad_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      assembly_pad <= 8'hFF;
    end else if (group_move) begin
      assembly_pad <= 8'hFF;
    end else begin
      assembly_pad <= assembly_pad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start | do_element) begin
      assembly_key <= assembly_key_next;
    end
  end

  // PENDING GROUP
  // A full group waits here until the next beat shows whether it was the
  // vector's last, because a truncation can end the vector on a group
  // boundary.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
      pending_final <= 1'b0;
      pending_last  <= 1'b0;
    end else if (group_move) begin
      pending_valid <= 1'b1;
      pending_final <= group_closes;
      pending_last  <= group_closes;
    end else if (group_send) begin
      pending_valid <= 1'b0;
    end else if (do_release) begin
      pending_final <= 1'b1;
      pending_last  <= head.first;
    end
  end

  always_ff @(posedge clk) begin
    if (group_move) begin
      pending_key   <= assembly_key_next;
      pending_pad   <= assembly_pad_next;
      pending_count <= group_count;
      pending_run   <= run;
      pending_slot  <= do_start ? new_slot : vector_slot;
    end
  end

  // GROUPS TO THE NETWORK
  assign grp_valid = group_send;
  assign grp_count = pending_count;
  assign grp_run   = pending_run;
  assign grp_slot  = pending_slot;
  assign grp_last  = pending_last;

  for (genvar i = 0; i < 8; i++) begin : g_record
    assign grp_records[i] = pending_pad[i] ? 64'hFFFF_FFFF_FFFF_FFFF : {pending_key[i], 8'h80};
  end

  // PAYLOAD WRITES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pl_wr_en <= 2'b00;
    end else begin
      pl_wr_en <= {(do_start | do_element) & upper_valid, do_start | do_element};
    end
  end

  always_ff @(posedge clk) begin
    if (do_start | do_element) begin
      pl_wr_slot    <= do_start ? new_slot : vector_slot;
      pl_wr_row     <= element_count[7:1];
      pl_wr_data[0] <= head.even_data;
      pl_wr_data[1] <= head.odd_data;
    end
  end

  // VECTOR OPEN AND CLOSE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      vec_open  <= 1'b0;
      vec_close <= 1'b0;
    end else begin
      vec_open  <= do_start;
      vec_close <= (do_start & head.last) | (do_element & element_closes) | do_truncate;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      vec_open_slot <= new_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (do_start) begin
      vec_close_slot        <= new_slot;
      vec_close_count       <= count_after;
      vec_close_op          <= head.op;
      vec_close_max_entries <= head.max_entries;
      vec_close_tag         <= head.tag;
    end else if (do_element | do_truncate) begin
      vec_close_slot        <= vector_slot;
      vec_close_count       <= do_element ? count_after : element_count;
      vec_close_op          <= vector_op;
      vec_close_max_entries <= vector_max_entries;
      vec_close_tag         <= vector_tag;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_elements  <= 32'd0;
      stat_overlong  <= 8'd0;
      stat_truncated <= 8'd0;
    end else begin
      if (do_start | do_element) begin
        stat_elements <= stat_elements + {30'd0, beat_elements};
      end
      if (do_overlong) begin
        stat_overlong <= stat_overlong + 8'd1;
      end
      if (do_truncate | (do_reopen & (mode == FULL))) begin
        stat_truncated <= stat_truncated + 8'd1;
      end
    end
  end

  // READY AND BUSY
  // Ready is decided a cycle ahead, so it leaves room in the buffer for the
  // beat that the current ready can still bring. It rises at the first
  // clock after a wake-up because the sleeping state already asks for it,
  // and it falls again once the host has stopped.
  // The vector state is that after the head beat, so beats behind it in the
  // buffer are not counted in it. While one of them ends the open vector or
  // starts a new one, ready waits for the enable and a free slot as with no
  // vector open. The beat on the pins in this cycle is not counted: it is
  // the one beat that may directly follow a last beat.
  assign close_waiting = (buffer_push & (pin_beat.last | pin_beat.first)) |
                         (head_from_buffer & ~buffer_pop & (head.last | head.first)) |
                         ((buffer_count == 2'd2) & (buffer_beat[~buffer_read].last | buffer_beat[~buffer_read].first));

  // Each first beat that waits undecoded will take a slot of its own, so a
  // further first beat is allowed only while more slots are open than wait.
  assign first_waiting = {1'b0, buffer_push & pin_beat.first} +
                         {1'b0, head_from_buffer & ~buffer_pop & head.first} +
                         {1'b0, (buffer_count == 2'd2) & buffer_beat[~buffer_read].first};
  assign open_slots    = {1'b0, slot_free[0] & ~claimed_next[0]} + {1'b0, slot_free[1] & ~claimed_next[1]};

  assign room  = (buffer_count_next == 2'd0) | ((buffer_count_next == 2'd1) & ~ready_reg);
  assign allow = cfg_valid & (((mode_next != IDLE) & ~close_waiting) | (cfg_enable & (open_slots > first_waiting)));
  assign awake = pin_valid | asleep | (mode_next != IDLE);

  assign ready_next = room & allow & awake;
  assign busy_next  = ready_next | ready_reg | (mode_next != IDLE) | (buffer_count_next != 2'd0) |
                      group_move | (pending_valid & ~group_send) | do_start | do_element | do_truncate |
                      (|claimed_next);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_reg    <= 1'b0;
      ingress_busy <= 1'b0;
      asleep       <= 1'b1;
    end else begin
      ready_reg    <= ready_next;
      ingress_busy <= busy_next;
      asleep       <= ~busy_next;
    end
  end

  // The reset drops ready at the edge that starts it.
  assign host_tready = ready_reg & ~core_reset;

endmodule

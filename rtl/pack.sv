// Pack: payload lookup, duplicate merge and packet building into staging.
module pack (
  input  logic         clk,
  input  logic         core_reset,

  // records from the merge root
  input  logic         mrg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  mrg_record,        // bits 7:0 are the valid bit and zeros
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         mrg_end,
  output logic         mrg_ready,

  // vector context
  input  logic         pk_ctx_push,
  input  logic         pk_ctx_slot,
  input  logic         pk_ctx_op,
  input  logic [5:0]   pk_ctx_max_entries,
  input  logic [7:0]   pk_ctx_tag,
  input  logic [7:0]   pk_ctx_seq,
  output logic         pk_slot_done,
  output logic         pk_slot_done_slot,

  // payload reads
  output logic         pl_rd_en,
  output logic         pl_rd_slot,
  output logic [7:0]   pl_rd_index,
  input  logic [63:0]  pl_rd_data,

  // staging writes
  output logic         stage_body_valid,
  output logic [7:0]   stage_body_position,
  output logic [255:0] stage_body_data,
  input  logic         stage_body_taken,
  output logic         stage_head_valid,
  output logic [7:0]   stage_head_position,
  output logic [71:0]  stage_head_data,
  input  logic         stage_head_taken,
  input  logic [8:0]   stage_read_pointer,
  input  logic         stage_busy,

  output logic         pack_busy
);

  typedef struct packed {
    logic [26:0] run;                     // node and page
    logic [20:0] offset;
    logic [63:0] data;
    logic        last;                    // the vector's last entry
    logic        op;
    logic [5:0]  limit;
    logic [7:0]  tag;
    logic [7:0]  seq;
  } entry_t;

  // Context queue
  logic [1:0]       ctx_slot;
  logic [1:0]       ctx_op;
  logic [1:0][5:0]  ctx_limit;            // entries a packet, 1 to 45
  logic [1:0][7:0]  ctx_tag;
  logic [1:0][7:0]  ctx_seq;
  logic             ctx_write;
  logic             ctx_front;            // vector whose records are arriving
  logic [1:0]       ctx_front_count;
  logic [1:0]       ctx_front_count_next;
  logic [5:0]       push_limit;

  // Record pipeline
  logic             take;
  logic [2:0]       reserved;             // items between the merge and the packet builder
  logic [2:0]       reserved_next;
  logic             s1_valid;
  logic             s1_end;
  logic [47:0]      s1_address;
  logic [7:0]       s1_index;
  logic             s1_slot;
  logic             s1_op;
  logic [5:0]       s1_limit;
  logic [7:0]       s1_tag;
  logic [7:0]       s1_seq;
  logic             s2_valid;
  logic             s2_end;
  logic             s2_dup;
  logic [47:0]      s2_address;
  logic             s2_op;
  logic [5:0]       s2_limit;
  logic [7:0]       s2_tag;
  logic [7:0]       s2_seq;
  logic             s3_valid;
  logic             s3_end;
  logic             s3_dup;
  logic [47:0]      s3_address;
  logic             s3_op;
  logic [5:0]       s3_limit;
  logic [7:0]       s3_tag;
  logic [7:0]       s3_seq;
  logic [63:0]      s3_data;
  logic [47:0]      previous_address;
  logic             previous_valid;

  // Accumulator
  logic             acc_valid;
  logic [47:0]      acc_address;
  logic [63:0]      acc_data;
  logic             emit;
  logic             no_emit;

  // Entry buffer
  entry_t [3:0]     buffer_entry;
  logic [1:0]       buffer_read;
  logic [1:0]       buffer_write;
  logic [2:0]       buffer_count;
  logic             buffer_push;
  logic             buffer_pop;
  entry_t           emitted;
  entry_t           entry;
  logic             entry_valid;

  // Packet builder
  logic             packet_open;
  logic [26:0]      packet_run;
  logic [5:0]       packet_count;
  logic [5:0]       packet_limit;
  logic             packet_op;
  logic [7:0]       packet_tag;
  logic [7:0]       packet_seq;
  logic [7:0]       header_position;
  logic [8:0]       body_position;        // word being filled, or the next header when closed
  logic [1:0]       fill;
  logic [254:0]     word;
  logic             close_pending;        // the vector's last packet still to be closed

  logic             space_ok;
  logic             builder_ready;
  logic             builder_take;
  logic             pending_close;
  logic             same_run;
  logic             close_old;
  logic             fresh;
  logic [8:0]       old_end;
  logic [1:0]       add_slot;
  logic [254:0]     word_base;
  logic [254:0]     word_next;
  logic [5:0]       count_next;
  logic [8:0]       entry_body_position;
  logic [7:0]       entry_header_position;
  logic             word_full;
  logic             entry_closes;

  logic             load_body;
  logic [7:0]       load_body_position;
  logic [254:0]     load_body_data;
  logic             load_head;
  logic [7:0]       load_head_position;
  logic [26:0]      load_head_run;
  logic [5:0]       load_head_count;
  logic             load_head_last;
  logic             load_head_op;
  logic [7:0]       load_head_tag;
  logic [7:0]       load_head_seq;

  // CONTEXT QUEUE
  // An entry is freed when the front takes its end token, and each record
  // carries its context on to the builder. The builder can lag several short
  // vectors behind the front under transmit back-pressure.
  assign push_limit = ((pk_ctx_max_entries == 6'd0) | (pk_ctx_max_entries > 6'd45)) ? 6'd45 : pk_ctx_max_entries;
  assign take       = mrg_valid & mrg_ready;

  assign ctx_front_count_next = ctx_front_count + {1'b0, pk_ctx_push} - {1'b0, take & mrg_end};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_write       <= 1'b0;
      ctx_front       <= 1'b0;
      ctx_front_count <= 2'd0;
    end else begin
      ctx_front_count <= ctx_front_count_next;
      if (pk_ctx_push) begin
        ctx_write <= ~ctx_write;
      end
      if (take & mrg_end) begin
        ctx_front <= ~ctx_front;
      end
    end
  end

  // The check is held off until the first core reset has acted, because
  // the registers it reads are undefined at power-up. The flag is read in
  // the antecedent, where its sampled value counts, because disable iff
  // takes current values and would open the check at the edge that sets
  // the flag. Synthesis reads neither the check nor its flag.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset) reset_seen && pk_ctx_push |-> (ctx_front_count != 2'd2));
`endif

  always_ff @(posedge clk) begin
    if (pk_ctx_push) begin
      ctx_slot[ctx_write]  <= pk_ctx_slot;
      ctx_op[ctx_write]    <= pk_ctx_op;
      ctx_limit[ctx_write] <= push_limit;
      ctx_tag[ctx_write]   <= pk_ctx_tag;
      ctx_seq[ctx_write]   <= pk_ctx_seq;
    end
  end

  // MERGE READY
  // Every record or end token taken can put at most one entry into the
  // four-entry buffer, so ready counts them from the merge to the builder.
  assign reserved_next = reserved + {2'd0, take} - {2'd0, no_emit} - {2'd0, builder_take};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved  <= 3'd0;
      mrg_ready <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      mrg_ready <= (reserved_next < 3'd4) & (ctx_front_count_next != 2'd0);
    end
  end

  // STAGE 1: PAYLOAD READ
  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_end     <= mrg_end;
      s1_address <= mrg_record[63:16];
      s1_index   <= mrg_record[15:8];
      s1_slot    <= ctx_slot[ctx_front];
      s1_op      <= ctx_op[ctx_front];
      s1_limit   <= ctx_limit[ctx_front];
      s1_tag     <= ctx_tag[ctx_front];
      s1_seq     <= ctx_seq[ctx_front];
    end
  end

  assign pl_rd_en    = s1_valid & ~s1_end;
  assign pl_rd_slot  = s1_slot;
  assign pl_rd_index = s1_index;

  // The end token follows the vector's last record, whose payload has
  // then been read.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pk_slot_done <= 1'b0;
    end else begin
      pk_slot_done <= s1_valid & s1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_end) begin
      pk_slot_done_slot <= s1_slot;
    end
  end

  // STAGE 2: DUPLICATE FLAG
  // Records come in key order, so a duplicate has the address of the record
  // just before it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_valid <= 1'b0;
    end else if (s1_valid) begin
      previous_valid <= ~s1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      previous_address <= s1_address;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_end     <= s1_end;
      s2_dup     <= ~s1_end & previous_valid & (s1_address == previous_address);
      s2_address <= s1_address;
      s2_op      <= s1_op;
      s2_limit   <= s1_limit;
      s2_tag     <= s1_tag;
      s2_seq     <= s1_seq;
    end
  end

  // STAGE 3: PAYLOAD DATA
  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_end     <= s2_end;
      s3_dup     <= s2_dup;
      s3_address <= s2_address;
      s3_op      <= s2_op;
      s3_limit   <= s2_limit;
      s3_tag     <= s2_tag;
      s3_seq     <= s2_seq;
      s3_data    <= pl_rd_data;
    end
  end

  // ACCUMULATOR
  // A put keeps the last record of a duplicate group, which has the highest
  // index. The add is the one-cycle loop for back-to-back duplicates.
  assign emit    = s3_valid & (s3_end | (~s3_dup & acc_valid));
  assign no_emit = s3_valid & ~emit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_valid <= 1'b0;
    end else if (s3_valid) begin
      acc_valid <= ~s3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid & ~s3_end) begin
      if (s3_dup & s3_op) begin
        acc_data <= acc_data + s3_data;
      end else begin
        acc_data <= s3_data;
      end
      if (~s3_dup) begin
        acc_address <= s3_address;
      end
    end
  end

  assign emitted.run    = acc_address[47:21];
  assign emitted.offset = acc_address[20:0];
  assign emitted.data   = acc_data;
  assign emitted.last   = s3_end;
  assign emitted.op     = s3_op;
  assign emitted.limit  = s3_limit;
  assign emitted.tag    = s3_tag;
  assign emitted.seq    = s3_seq;

  // ENTRY BUFFER
  // The builder takes an emitted entry directly when the buffer is empty.
  assign entry_valid = (buffer_count != 3'd0) | emit;
  assign entry       = (buffer_count != 3'd0) ? buffer_entry[buffer_read] : emitted;
  assign buffer_pop  = (buffer_count != 3'd0) & builder_take;
  assign buffer_push = emit & ~((buffer_count == 3'd0) & builder_take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_count <= 3'd0;
      buffer_read  <= 2'd0;
      buffer_write <= 2'd0;
    end else begin
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_entry[buffer_write] <= emitted;
    end
  end

  // PACKET BUILDER: DECISION
  // An entry either joins the open packet, or closes it and opens the next.
  // The one position of slack in the space check covers a new packet's
  // header and first body word.
  assign space_ok      = (body_position + 9'd1 - stage_read_pointer) < 9'd256;
  assign builder_ready = (~stage_body_valid | stage_body_taken) & (~stage_head_valid | stage_head_taken) & space_ok;
  assign builder_take  = entry_valid & builder_ready & ~close_pending;
  assign pending_close = close_pending & builder_ready;

  assign same_run  = packet_open & (entry.run == packet_run) & (packet_count != packet_limit);
  assign close_old = packet_open & ~same_run;
  assign fresh     = ~packet_open | close_old;
  assign old_end   = body_position + {8'd0, fill != 2'd0};

  assign add_slot              = fresh ? 2'd0 : fill;
  assign word_base             = fresh ? 255'd0 : word;
  assign count_next            = fresh ? 6'd1 : packet_count + 6'd1;
  assign entry_header_position = close_old ? old_end[7:0] : (packet_open ? header_position : body_position[7:0]);
  assign entry_body_position   = close_old ? old_end + 9'd1 : (packet_open ? body_position : body_position + 9'd1);
  assign word_full             = add_slot == 2'd2;
  assign entry_closes          = entry.last & ~close_old;

  always_comb begin
    word_next = word_base;
    case (add_slot)
      2'd0:    word_next[84:0]    = {entry.offset, entry.data};
      2'd1:    word_next[169:85]  = {entry.offset, entry.data};
      default: word_next[254:170] = {entry.offset, entry.data};
    endcase
  end

  // PACKET BUILDER: WRITES
  always_comb begin
    load_body          = 1'b0;
    load_body_position = body_position[7:0];
    load_body_data     = word;
    load_head          = 1'b0;
    load_head_position = header_position;
    load_head_run      = packet_run;
    load_head_count    = packet_count;
    load_head_last     = 1'b0;
    load_head_op       = packet_op;
    load_head_tag      = packet_tag;
    load_head_seq      = packet_seq;
    if (pending_close) begin
      load_body      = 1'b1;
      load_head      = 1'b1;
      load_head_last = 1'b1;
    end else if (builder_take & close_old) begin
      load_body     = fill != 2'd0;
      load_head     = 1'b1;
    end else if (builder_take) begin
      load_body          = word_full | entry_closes;
      load_body_position = entry_body_position[7:0];
      load_body_data     = word_next;
      load_head          = entry_closes;
      load_head_position = entry_header_position;
      load_head_run      = entry.run;
      load_head_count    = count_next;
      load_head_last     = 1'b1;
      load_head_op       = entry.op;
      load_head_tag      = entry.tag;
      load_head_seq      = entry.seq;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_body_valid <= 1'b0;
      stage_head_valid <= 1'b0;
    end else begin
      stage_body_valid <= load_body | (stage_body_valid & ~stage_body_taken);
      stage_head_valid <= load_head | (stage_head_valid & ~stage_head_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (load_body) begin
      stage_body_position <= load_body_position;
      stage_body_data     <= {1'b0, load_body_data};
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      stage_head_position <= load_head_position;
      stage_head_data     <= {load_head_seq, 8'd0, load_head_tag, 8'd0, 2'd0, load_head_count,
                              3'd0, load_head_last, load_head_op, load_head_run[10:0], load_head_run[26:11]};
    end
  end

  // PACKET BUILDER: STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_open   <= 1'b0;
      close_pending <= 1'b0;
      body_position <= 9'd0;
      fill          <= 2'd0;
      word          <= 255'd0;
    end else if (pending_close) begin
      packet_open   <= 1'b0;
      close_pending <= 1'b0;
      body_position <= body_position + 9'd1;
      fill          <= 2'd0;
      word          <= 255'd0;
    end else if (builder_take) begin
      packet_open   <= ~entry_closes;
      close_pending <= entry.last & close_old;
      body_position <= (word_full | entry_closes) ? entry_body_position + 9'd1 : entry_body_position;
      fill          <= (word_full | entry_closes) ? 2'd0 : add_slot + 2'd1;
      word          <= (word_full | entry_closes) ? 255'd0 : word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (builder_take) begin
      packet_run      <= entry.run;
      packet_count    <= count_next;
      packet_limit    <= entry.limit;
      packet_op       <= entry.op;
      packet_tag      <= entry.tag;
      packet_seq      <= entry.seq;
      header_position <= entry_header_position;
    end
  end

  // BUSY
  // The head write still waiting keeps pack busy through the cycle in which
  // staging takes over the packet.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pack_busy <= 1'b0;
    end else begin
      pack_busy <= (ctx_front_count_next != 2'd0) | (reserved_next != 3'd0) | close_pending | stage_body_valid |
                   stage_head_valid | load_body | load_head | stage_busy;
    end
  end

endmodule

// Staging ring of packet words and the transmit port.
module tx_stage (
  input  logic         clk,
  input  logic         core_reset,

  // staging writes from pack
  input  logic         stage_body_valid,
  input  logic [7:0]   stage_body_position,
  input  logic [255:0] stage_body_data,
  output logic         stage_body_taken,
  input  logic         stage_head_valid,
  input  logic [7:0]   stage_head_position,
  input  logic [71:0]  stage_head_data,
  output logic         stage_head_taken,
  output logic [8:0]   stage_read_pointer,
  output logic         stage_busy,

  // transmit port
  output logic [255:0] tx_tdata,
  output logic         tx_tvalid,
  output logic         tx_tlast,
  output logic [0:0]   tx_tuser,
  input  logic         tx_tready,

  // status
  output logic [31:0]  stat_vectors,
  output logic [31:0]  stat_packets
);

  typedef struct packed {
    logic         vector_end;             // last word of the vector's last packet
    logic         header;
    logic         last;
    logic [255:0] data;
  } word_t;

  // Banks and their write buffers
  logic [3:0]        bank_ce;
  logic [3:0][5:0]   bank_addr;
  logic [3:0][255:0] bank_rdata;
  logic [3:0]        buffer_valid;
  logic [3:0][7:0]   buffer_position;
  logic [3:0][255:0] buffer_data;
  logic [3:0]        buffer_blocked;      // its bank is read this cycle
  logic [3:0]        buffer_drain;
  logic [3:0]        buffer_free;
  logic [3:0]        buffer_load_body;
  logic [3:0]        buffer_load_head;

  // Release
  logic [31:0] written;                   // bit i: word released_end + i is written
  logic [31:0] written_merged;
  logic [2:0]  release_step;

  // Read issue and return
  logic [8:0]  released_end;              // first word not yet written
  logic [8:0]  released_end_next;
  logic [8:0]  read_pointer_next;
  logic        read_valid;
  logic [7:0]  read_position;
  logic        read_issue;
  logic        return_valid;
  logic [1:0]  return_bank;
  logic [2:0]  occupancy;
  logic        taken;
  logic        room;

  // Packet framing
  logic [3:0]  words_left;                // body words still to come in this packet
  logic        packet_vector_last;
  logic [5:0]  returned_count;
  logic [3:0]  returned_words;
  word_t       returned;

  // Skid buffer and output register
  word_t [1:0] skid_word;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_read;
  logic        skid_write;
  logic        skid_push;
  logic        skid_pop;
  logic        advance;
  word_t       out_word;
  logic        out_valid;
  word_t       out_next;
  logic        out_valid_next;

  // WRITE BUFFERS
  // Each bank has a one-word write buffer, so a write held off by the read
  // does not stop pack, which writes two words a cycle for a scattered
  // vector. A buffer is written into its bank in any cycle in which the
  // bank is not read.
  assign stage_body_taken = stage_body_valid & buffer_free[stage_body_position[1:0]];
  assign stage_head_taken = stage_head_valid & buffer_free[stage_head_position[1:0]] &
                            ~(stage_body_taken & (stage_body_position[1:0] == stage_head_position[1:0]));

  for (genvar b = 0; b < 4; b++) begin : g_buffer

    assign buffer_blocked[b]   = read_valid & (read_position[1:0] == 2'(b));
    assign buffer_drain[b]     = buffer_valid[b] & ~buffer_blocked[b];
    assign buffer_free[b]      = ~buffer_valid[b] | buffer_drain[b];
    assign buffer_load_body[b] = stage_body_taken & (stage_body_position[1:0] == 2'(b));
    assign buffer_load_head[b] = stage_head_taken & (stage_head_position[1:0] == 2'(b));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        buffer_valid[b] <= 1'b0;
      end else begin
        buffer_valid[b] <= buffer_load_body[b] | buffer_load_head[b] | (buffer_valid[b] & ~buffer_drain[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_load_body[b]) begin
        buffer_position[b] <= stage_body_position;
        buffer_data[b]     <= stage_body_data;
      end else if (buffer_load_head[b]) begin
        buffer_position[b] <= stage_head_position;
        buffer_data[b]     <= {184'd0, stage_head_data};
      end
    end

    // Word w of the ring sits in bank w mod 4 at row w div 4.
    assign bank_ce[b]   = buffer_blocked[b] | buffer_drain[b];
    assign bank_addr[b] = buffer_blocked[b] ? read_position[7:2] : buffer_position[b][7:2];

  end

  // BANKS
  sram_64x256 u_stage_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (buffer_drain[0]),
    .addr  (bank_addr[0]),
    .wdata (buffer_data[0]),
    .rdata (bank_rdata[0])
  );

  sram_64x256 u_stage_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (buffer_drain[1]),
    .addr  (bank_addr[1]),
    .wdata (buffer_data[1]),
    .rdata (bank_rdata[1])
  );

  sram_64x256 u_stage_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (buffer_drain[2]),
    .addr  (bank_addr[2]),
    .wdata (buffer_data[2]),
    .rdata (bank_rdata[2])
  );

  sram_64x256 u_stage_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (buffer_drain[3]),
    .addr  (bank_addr[3]),
    .wdata (buffer_data[3]),
    .rdata (bank_rdata[3])
  );

  // RELEASE
  // Transmit may read up to the first word not yet written. A packet's
  // header is its first word and is written last, so no word of a packet is
  // released before its header. Pack writes at most about 24 words past
  // that point, inside the 32-word window.
  always_comb begin
    written_merged = written;
    for (int b = 0; b < 4; b++) begin
      if (buffer_drain[b]) begin
        written_merged[5'(buffer_position[b] - released_end[7:0])] = 1'b1;
      end
    end
  end

  always_comb begin
    release_step = 3'd0;
    if (written_merged[0]) begin
      release_step = 3'd1;
      if (written_merged[1]) begin
        release_step = 3'd2;
        if (written_merged[2]) begin
          release_step = 3'd3;
          if (written_merged[3]) begin
            release_step = 3'd4;
          end
        end
      end
    end
  end

  assign released_end_next = released_end + {6'd0, release_step};

  // The checks are held off until the first core reset has acted, because
  // the registers they read are undefined at power-up. The flag is read in
  // the antecedent, where its sampled value counts, because disable iff
  // takes current values and would open the check at the edge that sets
  // the flag. Synthesis reads neither the checks nor their flag.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_window
    assert property (@(posedge clk) disable iff (core_reset) reset_seen && buffer_drain[b] |-> (8'(buffer_position[b] - released_end[7:0]) < 8'd32));
  end
`endif

  always_ff @(posedge clk) begin
    if (core_reset) begin
      written <= 32'd0;
    end else begin
      written <= written_merged >> release_step;
    end
  end

  // READ ISSUE
  // Words from the read register to the output register never outnumber
  // the output register and the two skid entries.
  assign taken      = out_valid & tx_tready;
  assign occupancy  = {2'd0, out_valid} + {1'b0, skid_count} + {2'd0, return_valid} + {2'd0, read_valid};
  assign room       = (occupancy <= 3'd2) | ((occupancy == 3'd3) & taken);
  assign read_issue = (stage_read_pointer != released_end) & room;

  assign read_pointer_next = read_issue ? stage_read_pointer + 9'd1 : stage_read_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      released_end       <= 9'd0;
      stage_read_pointer <= 9'd0;
      read_valid         <= 1'b0;
      return_valid       <= 1'b0;
    end else begin
      released_end       <= released_end_next;
      stage_read_pointer <= read_pointer_next;
      read_valid         <= read_issue;
      return_valid       <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_position <= stage_read_pointer[7:0];
    end
    if (read_valid) begin
      return_bank <= read_position[1:0];
    end
  end

  // PACKET FRAMING
  // A word read where no body words are left is a header, and its entry
  // count gives the body words that follow.
  assign returned_count = bank_rdata[return_bank][37:32];
  assign returned_words = 4'((7'(returned_count) + 7'd2) / 7'd3);

  assign returned.data       = bank_rdata[return_bank];
  assign returned.header     = words_left == 4'd0;
  assign returned.last       = words_left == 4'd1;
  assign returned.vector_end = (words_left == 4'd1) & packet_vector_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      words_left         <= 4'd0;
      packet_vector_last <= 1'b0;
    end else if (return_valid & returned.header) begin
      words_left         <= returned_words;
      packet_vector_last <= returned.data[28];
    end else if (return_valid) begin
      words_left <= words_left - 4'd1;
    end
  end

  // SKID BUFFER AND OUTPUT REGISTER
  // The output register moves when it is empty or its word is taken, and
  // is zero while it holds no word.
  assign advance   = ~out_valid | tx_tready;
  assign skid_pop  = advance & (skid_count != 2'd0);
  assign skid_push = return_valid & ~(advance & (skid_count == 2'd0));

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_comb begin
    out_next       = out_word;
    out_valid_next = out_valid;
    if (advance) begin
      if (skid_count != 2'd0) begin
        out_next       = skid_word[skid_read];
        out_valid_next = 1'b1;
      end else if (return_valid) begin
        out_next       = returned;
        out_valid_next = 1'b1;
      end else begin
        out_next       = '0;
        out_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      out_valid  <= 1'b0;
      out_word   <= '0;
    end else begin
      skid_count <= skid_count_next;
      out_valid  <= out_valid_next;
      out_word   <= out_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_write] <= returned;
    end
  end

  // The reset clears the pins at the edge that starts it, one edge before
  // the output register sees it.
  assign tx_tvalid   = out_valid & ~core_reset;
  assign tx_tlast    = out_word.last & ~core_reset;
  assign tx_tuser[0] = out_word.header & ~core_reset;
  assign tx_tdata    = out_word.data & {256{~core_reset}};

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_vectors <= 32'd0;
      stat_packets <= 32'd0;
    end else if (taken & out_word.last) begin
      stat_packets <= stat_packets + 32'd1;
      if (out_word.vector_end) begin
        stat_vectors <= stat_vectors + 32'd1;
      end
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_busy <= 1'b0;
    end else begin
      stage_busy <= (read_pointer_next != released_end_next) | read_issue | read_valid | (skid_count_next != 2'd0) |
                    out_valid_next | (|(buffer_valid & ~buffer_drain)) | stage_body_taken | stage_head_taken | (written != 32'd0);
    end
  end

endmodule

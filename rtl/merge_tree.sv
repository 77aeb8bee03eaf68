// Merge tree, write-back and output to pack.
module merge_tree #(
  parameter int MERGE_WAYS = 8
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // leaf heads
  input  logic [MERGE_WAYS-1:0]           leaf_head_valid,
  input  logic [MERGE_WAYS-1:0]           leaf_head_end,
  input  logic [MERGE_WAYS-1:0][55:0]     leaf_head_key,
  output logic [MERGE_WAYS-1:0]           leaf_pop,

  // pass control, stable from pass_start until pass_done
  input  logic                            pass_start,
  input  logic                            pass_slot,
  input  logic                            pass_src_buffer,
  input  logic                            pass_last,
  input  logic [8:0]                      pass_count,
  output logic                            pass_done,

  // write-back to the run banks
  output logic                            wb_valid,
  output logic [2:0]                      wb_bank,
  output logic [6:0]                      wb_row,
  output logic [55:0]                     wb_key,

  // records to pack
  output logic                            mrg_valid,
  output logic [63:0]                     mrg_record,
  output logic                            mrg_end,
  input  logic                            mrg_ready
);

  // Leaves are padded to a power of two. A padding leaf shows an end marker
  // at all times, so its node passes the other input through.
  localparam int LEVELS = (MERGE_WAYS > 1) ? $clog2(MERGE_WAYS) : 1;
  localparam int SPAN   = 1 << LEVELS;

  // Heap order: node 1 is the root, node n feeds node n/2, and positions
  // SPAN to 2*SPAN-1 are the leaves.
  logic [2*SPAN-1:1]        node_valid;
  logic [2*SPAN-1:1]        node_end;
  logic [2*SPAN-1:1][55:0]  node_key;
  logic [2*SPAN-1:1]        node_pop;

  logic                     root_pop;
  logic                     root_record;
  logic                     root_end;
  logic [8:0]               out_position;
  logic [2:0]               out_bank;
  logic [2:0]               out_stripe;

  // LEAF INPUTS
  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    if (i < MERGE_WAYS) begin : g_used
      assign node_valid[SPAN+i] = leaf_head_valid[i];
      assign node_end[SPAN+i]   = leaf_head_end[i];
      assign node_key[SPAN+i]   = leaf_head_key[i];
      assign leaf_pop[i]        = node_pop[SPAN+i];
    end else begin : g_pad
      assign node_valid[SPAN+i] = 1'b1;
      assign node_end[SPAN+i]   = 1'b1;
      assign node_key[SPAN+i]   = '0;
    end
  end

  // NODES
  for (genvar n = 1; n < SPAN; n++) begin : g_node
    merge_node u_node (
      .clk        (clk),
      .core_reset (core_reset),
      .a_valid    (node_valid[2*n]),
      .a_end      (node_end[2*n]),
      .a_key      (node_key[2*n]),
      .a_pop      (node_pop[2*n]),
      .b_valid    (node_valid[2*n+1]),
      .b_end      (node_end[2*n+1]),
      .b_key      (node_key[2*n+1]),
      .b_pop      (node_pop[2*n+1]),
      .out_valid  (node_valid[n]),
      .out_end    (node_end[n]),
      .out_key    (node_key[n]),
      .out_pop    (node_pop[n])
    );
  end

  // ROOT OUTPUT
  // The write-back always takes the root head. Only the last pass waits
  // for pack.
  assign root_pop    = node_valid[1] & (mrg_ready | ~pass_last);
  assign node_pop[1] = root_pop;
  assign root_record = root_pop & ~node_end[1];
  assign root_end    = root_pop & node_end[1];

  assign mrg_valid  = node_valid[1] & pass_last;
  assign mrg_end    = node_valid[1] & node_end[1] & pass_last;
  assign mrg_record = {node_key[1], 8'h80};

  // OUTPUT POSITION
  // Output run j starts on bank 2j mod 8 and moves one bank a record. The
  // row is the position in the vector divided by eight.
  always_ff @(posedge clk) begin
    if (core_reset | pass_start) begin
      out_position <= '0;
      out_bank     <= '0;
      out_stripe   <= '0;
    end else if (root_record) begin
      out_position <= out_position + 9'd1;
      out_bank     <= out_bank + 3'd1;
    end else if (root_end) begin
      out_bank     <= out_stripe + 3'd2;
      out_stripe   <= out_stripe + 3'd2;
    end
  end

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= root_record & ~pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (root_record) begin
      wb_bank <= out_bank;
      wb_row  <= {pass_slot, ~pass_src_buffer, out_position[7:3]};
      wb_key  <= node_key[1];
    end
  end

  // PASS DONE
  // Every group holds at least one record, so the first end marker that
  // leaves the root after the last record closes the pass.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= root_end & (out_position == pass_count);
    end
  end

endmodule

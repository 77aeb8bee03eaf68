// Two-input merge node with a two-entry output buffer.
module merge_node (
  input  logic        clk,
  input  logic        core_reset,

  // inputs
  input  logic        a_valid,
  input  logic        a_end,
  input  logic [55:0] a_key,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic        b_end,
  input  logic [55:0] b_key,
  output logic        b_pop,

  // output buffer head
  output logic        out_valid,
  output logic        out_end,
  output logic [55:0] out_key,
  input  logic        out_pop
);

  logic        head_full;
  logic        head_end;
  logic [55:0] head_key;
  logic        tail_full;
  logic        tail_end;
  logic [55:0] tail_key;

  logic        fire;
  logic        a_less;
  logic        both_end;
  logic        push_end;
  logic [55:0] push_key;

  // COMPARE AND SELECT
  // The end marker acts as a top key bit above every key. The inputs are
  // registered heads and the compare is one flat magnitude comparator,
  // because the compare, the select and the pop close in one cycle. The top
  // bit is written apart so that the key behind an end marker, which may be
  // unknown in simulation, never decides.
  assign fire     = a_valid & b_valid & ~tail_full;
  assign a_less   = (~a_end & b_end) | ((a_end == b_end) & (a_key < b_key));
  assign both_end = a_end & b_end;
  assign a_pop    = fire & (a_less | both_end);
  assign b_pop    = fire & (~a_less | both_end);
  assign push_end = both_end;
  assign push_key = a_less ? a_key : b_key;

  // OUTPUT BUFFER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else if (out_pop) begin
      if (tail_full) begin
        tail_full <= fire;
      end else begin
        head_full <= fire;
      end
    end else if (fire) begin
      if (head_full) begin
        tail_full <= 1'b1;
      end else begin
        head_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_end <= 1'b0;
    end else if (out_pop & tail_full) begin
      head_end <= tail_end;
    end else if (fire & (out_pop | ~head_full)) begin
      head_end <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop & tail_full) begin
      head_key <= tail_key;
    end else if (fire & (out_pop | ~head_full)) begin
      head_key <= push_key;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail_end <= 1'b0;
    end else if (fire & head_full & (tail_full | ~out_pop)) begin
      tail_end <= push_end;
    end
  end

  always_ff @(posedge clk) begin
    if (fire & head_full & (tail_full | ~out_pop)) begin
      tail_key <= push_key;
    end
  end

  assign out_valid = head_full;
  assign out_end   = head_end;
  assign out_key   = head_key;

endmodule

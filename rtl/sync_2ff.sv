// Two-flop synchronizer for one bit entering a clock domain.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q     <= stage;
  end

endmodule

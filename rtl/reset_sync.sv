// Reset synchronizer with a scan-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic bypass,
  output logic reset
);

  logic reset_synced;

  // Both edges of the reset pass through the synchronizer, so the domain
  // enters and leaves reset on its own clock edges.
  sync_2ff u_sync (
    .clk (clk),
    .d   (~reset_n_in),
    .q   (reset_synced)
  );

  assign reset = bypass ? ~reset_n_in : reset_synced;

endmodule

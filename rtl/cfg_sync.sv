// Configuration and status crossings between the ring and core clocks.
module cfg_sync (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        rst_n,
  input  logic        reg_enable,
  input  logic [5:0]  reg_max_entries,
  input  logic [7:0]  reg_tag,
  input  logic        reg_written,
  output logic [31:0] snap_vectors,
  output logic [31:0] snap_packets,
  output logic [31:0] snap_elements,
  output logic        event_overlong,
  output logic        event_truncated,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [5:0]  cfg_max_entries,
  output logic [7:0]  cfg_tag,
  input  logic [31:0] stat_vectors,
  input  logic [31:0] stat_packets,
  input  logic [31:0] stat_elements,
  input  logic [7:0]  stat_overlong,
  input  logic [7:0]  stat_truncated
);

  // Reset of the other domain
  logic        core_reset_synced;         // rst_n seen on ring_clk
  logic        core_reset_late;
  logic        core_held;
  logic        ring_reset_synced;         // ring_rst_n seen on clk
  logic        ring_reset_late;
  logic        ring_held;

  // Configuration, ring side
  logic        offer_pending;
  logic        offer_toggle;
  logic        offer_enable;              // held from the toggle until the acknowledge
  logic [5:0]  offer_max_entries;
  logic [7:0]  offer_tag;
  logic        offer_answer;              // the core's request was seen when the offer was loaded
  logic        request_synced;
  logic        offer_ack_synced;
  logic        offer_load;

  // Configuration, core side
  logic        offer_synced;
  logic        offer_seen;
  logic        cfg_request;
  logic        offer_capture;

  // Status, core side
  logic        snap_toggle;
  logic [31:0] hold_vectors;              // held from the toggle until the acknowledge
  logic [31:0] hold_packets;
  logic [31:0] hold_elements;
  logic [7:0]  hold_overlong;
  logic [7:0]  hold_truncated;
  logic        hold_after_reset;          // first snapshot since a core reset
  logic        after_reset;
  logic        snap_ack_synced;
  logic [6:0]  snap_guard;
  logic        snap_load;

  // Status, ring side
  logic        snap_synced;
  logic        snap_seen;
  logic        snap_first;
  logic [7:0]  snap_overlong;
  logic [7:0]  snap_truncated;
  logic        snap_capture;
  logic        overlong_changed;
  logic        truncated_changed;

  // CORE RESET ON THE RING CLOCK
  // The hold lasts one cycle past the synchronizer, so that the toggle
  // copied last is one that the core reset had already set.
  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (~rst_n),
    .q   (core_reset_synced)
  );

  always_ff @(posedge ring_clk) begin
    core_reset_late <= core_reset_synced;
  end

  assign core_held = core_reset_synced | core_reset_late;

  // RING RESET ON THE CORE CLOCK
  sync_2ff u_ring_reset_sync (
    .clk (clk),
    .d   (~ring_rst_n),
    .q   (ring_reset_synced)
  );

  always_ff @(posedge clk) begin
    ring_reset_late <= ring_reset_synced;
  end

  assign ring_held = ring_reset_synced | ring_reset_late;

  // CONFIGURATION OFFER (RING CLOCK)
  // The ring side offers after every register write, after its own reset
  // and repeatedly while the core's request is high. The request is a level
  // held by the core from the end of its reset until an answer arrives.
  // Nothing is offered while the core is held in reset, so the toggle stays
  // defined even when the core has never been reset.
  sync_2ff u_request_sync (
    .clk (ring_clk),
    .d   (cfg_request),
    .q   (request_synced)
  );

  sync_2ff u_offer_ack_sync (
    .clk (ring_clk),
    .d   (offer_seen),
    .q   (offer_ack_synced)
  );

  assign offer_load = ~core_held & (offer_ack_synced == offer_toggle) & (offer_pending | request_synced);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      offer_pending <= 1'b1;
      offer_toggle  <= 1'b0;
    end else if (offer_load) begin
      offer_pending <= 1'b0;
      offer_toggle  <= ~offer_toggle;
    end else if (reg_written) begin
      offer_pending <= 1'b1;
    end
  end

  // The offer is not cleared by the ring reset: the core may still be
  // taking it while the toggle is withdrawn.
  always_ff @(posedge ring_clk) begin
    if (offer_load) begin
      offer_enable      <= reg_enable;
      offer_max_entries <= reg_max_entries;
      offer_tag         <= reg_tag;
      offer_answer      <= request_synced;
    end
  end

  // CONFIGURATION CAPTURE (CORE CLOCK)
  sync_2ff u_offer_sync (
    .clk (clk),
    .d   (offer_toggle),
    .q   (offer_synced)
  );

  assign offer_capture = ~ring_held & (offer_synced != offer_seen);

  // In its own reset, and while the ring side is held in reset, the core
  // acknowledges every offer without taking it, so it leaves either hold
  // with a known toggle. Only an offer loaded while the request was seen
  // makes the configuration valid.
  always_ff @(posedge clk) begin
    if (core_reset | ring_held) begin
      offer_seen <= offer_synced;
    end else if (offer_capture) begin
      offer_seen <= offer_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid       <= 1'b0;
      cfg_enable      <= 1'b1;
      cfg_max_entries <= 6'd45;
      cfg_tag         <= 8'd0;
    end else if (offer_capture) begin
      cfg_enable      <= offer_enable;
      cfg_max_entries <= offer_max_entries;
      cfg_tag         <= offer_tag;
      if (offer_answer) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // The request rises only after the reset has ended, so an offer loaded
  // during the reset does not answer it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= ~cfg_valid & ~(offer_capture & offer_answer);
    end
  end

  // STATUS SNAPSHOT (CORE CLOCK)
  // After a core reset the sender waits 64 cycles before a new snapshot,
  // so that the ring side has finished taking any snapshot whose toggle
  // the reset withdrew. The held values are kept through the reset. No
  // snapshot is sent while the ring side is held in reset.
  sync_2ff u_snap_ack_sync (
    .clk (clk),
    .d   (snap_seen),
    .q   (snap_ack_synced)
  );

  assign snap_load = snap_guard[6] & ~ring_held & (snap_ack_synced == snap_toggle);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snap_guard <= 7'd0;
    end else if (~snap_guard[6]) begin
      snap_guard <= snap_guard + 7'd1;
    end
  end

  // The ring reset clears the ring side's copy of the toggle, so the toggle
  // is cleared here too while that reset is seen. Otherwise the ring side
  // would take the values held from before its reset as its first snapshot.
  always_ff @(posedge clk) begin
    if (core_reset | ring_held) begin
      snap_toggle <= 1'b0;
    end else if (snap_load) begin
      snap_toggle <= ~snap_toggle;
    end
  end

  // A core reset clears the error counts, which may count again before the
  // first snapshot, so that snapshot is compared with zero rather than with
  // the last one before the reset. The flag is kept on the core side, since
  // the ring side may not see a short core reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      after_reset <= 1'b1;
    end else if (snap_load) begin
      after_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_load) begin
      hold_after_reset <= after_reset;
      hold_vectors   <= stat_vectors;
      hold_packets   <= stat_packets;
      hold_elements  <= stat_elements;
      hold_overlong  <= stat_overlong;
      hold_truncated <= stat_truncated;
    end
  end

  // STATUS CAPTURE (RING CLOCK)
  sync_2ff u_snap_sync (
    .clk (ring_clk),
    .d   (snap_toggle),
    .q   (snap_synced)
  );

  assign snap_capture = ~core_held & (snap_synced != snap_seen);

  // While the core is held in reset the ring side takes no snapshot and
  // follows the toggle instead.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snap_seen      <= 1'b0;
      snap_first     <= 1'b1;
      snap_vectors   <= 32'd0;
      snap_packets   <= 32'd0;
      snap_elements  <= 32'd0;
      snap_overlong  <= 8'd0;
      snap_truncated <= 8'd0;
    end else if (core_held) begin
      snap_seen      <= snap_synced;
    end else if (snap_capture) begin
      snap_seen      <= snap_synced;
      snap_first     <= 1'b0;
      snap_vectors   <= hold_vectors;
      snap_packets   <= hold_packets;
      snap_elements  <= hold_elements;
      snap_overlong  <= hold_overlong;
      snap_truncated <= hold_truncated;
    end
  end

  // STATUS EVENTS
  assign overlong_changed  = hold_after_reset | (hold_overlong != snap_overlong);
  assign truncated_changed = hold_after_reset | (hold_truncated != snap_truncated);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      event_overlong  <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      event_overlong  <= snap_capture & ~snap_first & overlong_changed & (hold_overlong != 8'd0);
      event_truncated <= snap_capture & ~snap_first & truncated_changed & (hold_truncated != 8'd0);
    end
  end

endmodule

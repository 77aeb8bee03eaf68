// Batcher sort of eight records and the run writer.
module sort_network (
  input  logic                  clk,
  input  logic                  core_reset,

  // groups from ingress
  input  logic                  grp_valid,
  input  logic [7:0][63:0]      grp_records,
  input  logic [3:0]            grp_count,
  input  logic [4:0]            grp_run,
  input  logic                  grp_slot,
  input  logic                  grp_last,
  output logic                  grp_ready,

  // status to the sequencer
  output logic                  runs_written,
  output logic                  runs_written_slot,
  output logic                  network_busy,

  // write paths to the run banks
  output logic [1:0]            net_wr_valid,
  output logic [1:0][2:0]       net_wr_bank,
  output logic [1:0][6:0]       net_wr_row,
  output logic [1:0][55:0]      net_wr_key,
  input  logic [1:0]            net_wr_grant
);

  localparam int LEVELS = 6;

  // Batcher odd-even merge sort of eight, as pairs of lanes per level
  localparam int CELLS [LEVELS] = '{4, 4, 2, 4, 2, 3};
  localparam int LOW  [LEVELS][4] = '{'{0, 2, 4, 6}, '{0, 1, 4, 5}, '{1, 5, 0, 0}, '{0, 1, 2, 3}, '{2, 3, 0, 0}, '{1, 3, 5, 0}};
  localparam int HIGH [LEVELS][4] = '{'{1, 3, 5, 7}, '{2, 3, 6, 7}, '{2, 6, 0, 0}, '{4, 5, 6, 7}, '{4, 5, 0, 0}, '{2, 4, 6, 0}};

  logic                 accept;

  // Level registers; level 0 is the input from ingress
  logic [LEVELS:0][7:0][55:0] level_key;
  logic [LEVELS:0]            level_valid;
  logic [LEVELS:0][3:0]       level_count;
  logic [LEVELS:0][4:0]       level_run;
  logic [LEVELS:0]            level_slot;

  // Write paths
  logic [1:0]                 path_busy;
  logic [1:0][7:0][55:0]      path_key;
  logic [1:0][2:0]            path_position;
  logic [1:0][2:0]            path_final;
  logic [1:0][4:0]            path_run;
  logic [1:0]                 path_slot;
  logic [1:0]                 path_done;
  logic                       path_turn;
  logic                       load_path0;
  logic                       load_path1;

  // Flow control and completion per slot
  logic [1:0]                 in_flight;
  logic [1:0]                 in_flight_next;
  logic [1:0][1:0]            slot_pending;
  logic [1:0]                 slot_last;
  logic [1:0]                 slot_written;
  logic                       written_pick;

  assign accept = grp_valid & grp_ready;

  // INPUT
  // Only the key moves through the network. The low byte of a record is
  // the valid bit and zeros, and it is put back on the way into the banks.
  for (genvar lane = 0; lane < 8; lane++) begin : g_input
    assign level_key[0][lane] = grp_records[lane][63:8];
  end

  assign level_valid[0] = accept;
  assign level_count[0] = grp_count;
  assign level_run[0]   = grp_run;
  assign level_slot[0]  = grp_slot;

  // COMPARE-EXCHANGE LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level

    logic [7:0][55:0] exchanged;

    always_comb begin
      exchanged = level_key[level];
      for (int c = 0; c < CELLS[level]; c++) begin
        if (level_key[level][HIGH[level][c]] < level_key[level][LOW[level][c]]) begin
          exchanged[LOW[level][c]]  = level_key[level][HIGH[level][c]];
          exchanged[HIGH[level][c]] = level_key[level][LOW[level][c]];
        end
      end
    end

    // The last level holds its run while both paths are busy.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        level_valid[level+1] <= 1'b0;
      end else if (level + 1 == LEVELS) begin
        level_valid[level+1] <= level_valid[level] | (level_valid[level+1] & &path_busy);
      end else begin
        level_valid[level+1] <= level_valid[level];
      end
    end

    always_ff @(posedge clk) begin
      if (level_valid[level]) begin
        level_key[level+1]   <= exchanged;
        level_count[level+1] <= level_count[level];
        level_run[level+1]   <= level_run[level];
        level_slot[level+1]  <= level_slot[level];
      end
    end

  end

  // RUN WRITER
  // Sorted runs go to the two paths in turn. The flow control keeps at most
  // three groups between the input and the end of their writes, so only the
  // last level ever has to wait for a path, and nothing is behind it then.
  assign load_path0 = level_valid[LEVELS] & ~path_busy[0] & (path_busy[1] | ~path_turn);
  assign load_path1 = level_valid[LEVELS] & ~path_busy[1] & ~load_path0;

  for (genvar k = 0; k < 2; k++) begin : g_path

    logic load;

    assign load         = (k == 0) ? load_path0 : load_path1;
    assign path_done[k] = path_busy[k] & net_wr_grant[k] & (path_position[k] == path_final[k]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        path_busy[k] <= 1'b0;
      end else if (load) begin
        path_busy[k] <= 1'b1;
      end else if (path_done[k]) begin
        path_busy[k] <= 1'b0;
      end
    end

    // The run shifts down one record a grant, so the bank sees a register.
    always_ff @(posedge clk) begin
      if (load) begin
        path_key[k]      <= level_key[LEVELS];
        path_position[k] <= '0;
        path_final[k]    <= 3'(level_count[LEVELS] - 4'd1);
        path_run[k]      <= level_run[LEVELS];
        path_slot[k]     <= level_slot[LEVELS];
      end else if (net_wr_grant[k]) begin
        path_key[k]      <= {56'd0, path_key[k][7:1]};
        path_position[k] <= path_position[k] + 3'd1;
      end
    end

    assign net_wr_valid[k] = path_busy[k];
    assign net_wr_bank[k]  = path_run[k][2:0];
    assign net_wr_row[k]   = {path_slot[k], 1'b0, path_run[k][4:3], path_position[k]};
    assign net_wr_key[k]   = path_key[k][0];

  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      path_turn <= 1'b0;
    end else if (load_path0 | load_path1) begin
      path_turn <= load_path0;
    end
  end

  // FLOW CONTROL
  assign in_flight_next = in_flight + 2'(accept) - 2'(path_done[0]) - 2'(path_done[1]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
      grp_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      grp_ready <= in_flight_next != 2'd3;
    end
  end

  // RUNS WRITTEN
  // A slot's vector is written when its last group has been taken and no
  // group of the slot is still in the network or a path.
  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic       taken;
    logic [1:0] finished;

    assign taken       = accept & (grp_slot == 1'(s));
    assign finished[0] = path_done[0] & (path_slot[0] == 1'(s));
    assign finished[1] = path_done[1] & (path_slot[1] == 1'(s));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_pending[s] <= '0;
      end else begin
        slot_pending[s] <= slot_pending[s] + 2'(taken) - 2'(finished[0]) - 2'(finished[1]);
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_last[s] <= 1'b0;
      end else if (taken & grp_last) begin
        slot_last[s] <= 1'b1;
      end else if (runs_written & (runs_written_slot == 1'(s))) begin
        slot_last[s] <= 1'b0;
      end
    end

    assign slot_written[s] = slot_last[s] & (slot_pending[s] == 2'd0) & ~(runs_written & (runs_written_slot == 1'(s)));

  end

  assign written_pick = ~slot_written[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      runs_written      <= 1'b0;
      runs_written_slot <= 1'b0;
    end else begin
      runs_written      <= |slot_written;
      runs_written_slot <= written_pick;
    end
  end

  // BUSY
  // Busy stays high through the runs_written pulse, so the gated clock
  // clears it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      network_busy <= 1'b0;
    end else begin
      network_busy <= (in_flight_next != 2'd0) | (|slot_last);
    end
  end

endmodule

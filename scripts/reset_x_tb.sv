`timescale 1ns/1ps
module reset_x_tb;
  localparam real CLK_PERIOD = 0.909;
  localparam real RING_PERIOD = 5.0;
  localparam int CHECK_CYCLES = 200;
  localparam int TAKE_CYCLES = 400;                   // clk cycles for the offer after a ring reset

  // Case 0 resets both domains. Case 1 resets the core alone, with ring_clk never running and ring_rst_n
  // asserted, then resets the ring side too. Case 2 resets the ring side alone, with clk never running and
  // rst_n asserted.
  localparam int CASES = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic late_ring_run = 1'b0;
  logic late_ring_rst_n = 1'b0;

  logic [CASES-1:0] case_clk;
  logic [CASES-1:0] case_ring_clk;
  logic [CASES-1:0] case_rst_n;
  logic [CASES-1:0] case_ring_rst_n;
  logic [CASES-1:0] host_tvalid = 3'b010;
  logic [CASES-1:0] host_tlast = 3'b010;
  logic [CASES-1:0][2:0] host_tuser = {3'b000, 3'b100, 3'b000};
  logic [CASES-1:0][15:0] ring_in_data = '0;
  logic [CASES-1:0] ring_in_valid = '0;
  logic [CASES-1:0] ring_in_sof = '0;

  logic [CASES-1:0] host_tready;
  logic [CASES-1:0][255:0] tx_tdata;
  logic [CASES-1:0] tx_tvalid;
  logic [CASES-1:0] tx_tlast;
  logic [CASES-1:0][0:0] tx_tuser;
  logic [CASES-1:0][15:0] ring_out_data;
  logic [CASES-1:0] ring_out_valid;
  logic [CASES-1:0] ring_out_sof;
  logic [CASES-1:0][7:0] scan_out;

  assign case_clk = {1'b0, clk, clk};
  assign case_ring_clk = {ring_clk, ring_clk & late_ring_run, ring_clk};
  assign case_rst_n = {1'b0, rst_n, rst_n};
  assign case_ring_rst_n = {ring_rst_n, late_ring_rst_n, ring_rst_n};

  for (genvar c = 0; c < CASES; c++) begin : g_case
    sortpack dut (
      .clk(case_clk[c]),
      .rst_n(case_rst_n[c]),
      .ring_clk(case_ring_clk[c]),
      .ring_rst_n(case_ring_rst_n[c]),
      .host_tdata(256'h0),
      .host_tvalid(host_tvalid[c]),
      .host_tlast(host_tlast[c]),
      .host_tuser(host_tuser[c]),
      .host_tready(host_tready[c]),
      .tx_tdata(tx_tdata[c]),
      .tx_tvalid(tx_tvalid[c]),
      .tx_tlast(tx_tlast[c]),
      .tx_tuser(tx_tuser[c]),
      .tx_tready(1'b0),
      .ring_in_data(ring_in_data[c]),
      .ring_in_valid(ring_in_valid[c]),
      .ring_in_sof(ring_in_sof[c]),
      .ring_out_data(ring_out_data[c]),
      .ring_out_valid(ring_out_valid[c]),
      .ring_out_sof(ring_out_sof[c]),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(8'h00),
      .scan_out(scan_out[c])
    );
  end

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // The reset length is a plusarg so that a run without reset can show the check failing.
  int reset_cycles = 8;
  int core_unknown = 0;
  int ring_unknown = 0;
  int core_alone_bad = 0;
  int late_unknown = 0;
  int late_ready = 0;
  int ring_alone_bad = 0;
  bit core_done = 0;
  bit ring_done = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    ring_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
  end

  // CORE DOMAIN
  // Case 1 offers a first beat throughout, which must wait, since no configuration can arrive.
  initial begin
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({host_tready[0], tx_tvalid[0], tx_tlast[0], tx_tuser[0]})) begin
        if (core_unknown < 8)
          $display("clk cycle %0d after reset: host_tready %b tx_tvalid %b tx_tlast %b tx_tuser %b",
                   cycle, host_tready[0], tx_tvalid[0], tx_tlast[0], tx_tuser[0]);
        core_unknown++;
      end
      if ($isunknown({host_tready[1], tx_tvalid[1], tx_tlast[1], tx_tuser[1], tx_tdata[1]}) || host_tready[1] !== 1'b0) begin
        if (core_alone_bad < 8)
          $display("core reset alone, clk cycle %0d after reset: host_tready %b tx_tvalid %b tx_tlast %b tx_tuser %b, tx_tdata %s",
                   cycle, host_tready[1], tx_tvalid[1], tx_tlast[1], tx_tuser[1],
                   $isunknown(tx_tdata[1]) ? "unknown" : "known");
        core_alone_bad++;
      end
    end

    // case 1: the ring side is then clocked and reset, and its configuration must reach the core
    @(negedge ring_clk);
    late_ring_run = 1'b1;
    repeat (reset_cycles) @(posedge ring_clk);
    late_ring_rst_n = 1'b1;
    for (int cycle = 1; cycle <= TAKE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({host_tready[1], tx_tvalid[1], tx_tlast[1], tx_tuser[1], tx_tdata[1]})) begin
        if (late_unknown < 8)
          $display("core reset alone, clk cycle %0d after the late ring reset: host_tready %b tx_tvalid %b tx_tlast %b tx_tuser %b",
                   cycle, host_tready[1], tx_tvalid[1], tx_tlast[1], tx_tuser[1]);
        late_unknown++;
      end
      if (host_tready[1] === 1'b1)
        late_ready++;
    end
    core_done = 1;
  end

  // RING DOMAIN
  // Case 2 reads VECTORS and STATUS in turn, so the counters' snapshot reaches ring_out_data.
  initial begin
    repeat (reset_cycles) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if ($isunknown({ring_out_valid[0], ring_out_sof[0]})) begin
        if (ring_unknown < 8)
          $display("ring_clk cycle %0d after reset: ring_out_valid %b ring_out_sof %b", cycle, ring_out_valid[0],
                   ring_out_sof[0]);
        ring_unknown++;
      end
      if ($isunknown({ring_out_valid[2], ring_out_sof[2], ring_out_data[2]})) begin
        if (ring_alone_bad < 8)
          $display("ring reset alone, ring_clk cycle %0d after reset: ring_out_valid %b ring_out_sof %b ring_out_data %h",
                   cycle, ring_out_valid[2], ring_out_sof[2], ring_out_data[2]);
        ring_alone_bad++;
      end
      ring_in_valid[2] = cycle >= 4;
      ring_in_sof[2] = cycle >= 4 && cycle % 4 == 0;
      case (cycle % 4)
        0: ring_in_data[2] = 16'h8000;
        1: ring_in_data[2] = (cycle % 8 == 1) ? 16'd4 : 16'd3;
        default: ring_in_data[2] = 16'h0000;
      endcase
    end
    ring_done = 1;
  end

  // RESULT
  initial begin
    string failed;
    wait (core_done && ring_done);
    $display("reset held %0d cycles; unknown control outputs in %0d of %0d clk cycles and %0d of %0d ring_clk cycles",
             reset_cycles, core_unknown, CHECK_CYCLES, ring_unknown, CHECK_CYCLES);
    $display("core reset alone, ring_clk stopped: an output unknown or host_tready not low in %0d of %0d clk cycles",
             core_alone_bad, CHECK_CYCLES);
    $display("core reset alone, after the late ring reset: an output unknown in %0d and host_tready high in %0d of %0d clk cycles",
             late_unknown, late_ready, TAKE_CYCLES);
    $display("ring reset alone, clk stopped: a ring output unknown in %0d of %0d ring_clk cycles", ring_alone_bad,
             CHECK_CYCLES);
    failed = "";
    if (core_unknown != 0 || ring_unknown != 0)
      failed = {failed, " both"};
    if (core_alone_bad != 0)
      failed = {failed, " core_alone"};
    if (late_unknown != 0 || late_ready == 0)
      failed = {failed, " core_alone_then_ring"};
    if (ring_alone_bad != 0)
      failed = {failed, " ring_alone"};
    if (failed == "")
      $display("RESET X PASS");
    else
      $display("RESET X FAIL:%s", failed);
    $finish;
  end
endmodule

`timescale 1ns/1ps
module reset_x_tb;
  localparam real CLK_PERIOD = 0.909;
  localparam real RING_PERIOD = 5.0;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [255:0] host_tdata = '0;
  logic host_tvalid = 1'b0;
  logic host_tlast = 1'b0;
  logic [2:0] host_tuser = '0;
  logic host_tready;
  logic [255:0] tx_tdata;
  logic tx_tvalid;
  logic tx_tlast;
  logic [0:0] tx_tuser;
  logic tx_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sof = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sof;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sortpack dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // The reset length is a plusarg so that a run without reset can show the check failing.
  int reset_cycles = 8;
  int core_unknown = 0;
  int ring_unknown = 0;
  bit core_done = 0;
  bit ring_done = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    ring_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
  end

  // CORE DOMAIN
  initial begin
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({host_tready, tx_tvalid, tx_tlast, tx_tuser})) begin
        if (core_unknown < 8)
          $display("clk cycle %0d after reset: host_tready %b tx_tvalid %b tx_tlast %b tx_tuser %b",
                   cycle, host_tready, tx_tvalid, tx_tlast, tx_tuser);
        core_unknown++;
      end
    end
    core_done = 1;
  end

  // RING DOMAIN
  initial begin
    repeat (reset_cycles) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if ($isunknown({ring_out_valid, ring_out_sof})) begin
        if (ring_unknown < 8)
          $display("ring_clk cycle %0d after reset: ring_out_valid %b ring_out_sof %b", cycle, ring_out_valid, ring_out_sof);
        ring_unknown++;
      end
    end
    ring_done = 1;
  end

  // RESULT
  initial begin
    wait (core_done && ring_done);
    $display("reset held %0d cycles; unknown control outputs in %0d of %0d clk cycles and %0d of %0d ring_clk cycles",
             reset_cycles, core_unknown, CHECK_CYCLES, ring_unknown, CHECK_CYCLES);
    if (core_unknown != 0 || ring_unknown != 0) $error("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end
endmodule

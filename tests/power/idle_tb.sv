`timescale 1ns/1ps

module idle_tb;

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  real from_ns = 2000.0;
  real to_ns = 7000.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  // The host stays idle with its data at zero, and the queue is always ready.
  logic [255:0] host_tdata = '0;
  logic host_tvalid = 1'b0;
  logic host_tlast = 1'b0;
  logic [2:0] host_tuser = '0;
  wire host_tready;
  wire [255:0] tx_tdata;
  wire tx_tvalid;
  wire tx_tlast;
  wire [0:0] tx_tuser;
  logic tx_tready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sof = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sof;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sortpack dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .host_tdata(host_tdata),
    .host_tvalid(host_tvalid),
    .host_tlast(host_tlast),
    .host_tuser(host_tuser),
    .host_tready(host_tready),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .tx_tready(tx_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CORE CLOCK
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  end

  // RING CLOCK
  initial begin
    #1.337;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // RING TRAFFIC
  // Frames for nodes further down the ring, back to back, so that every flit passes through with its hop
  // count decremented, as another engine's configuration traffic would.
  logic [15:0] sent_data[$];
  logic sent_sof[$];
  int flit = 0;
  bit ring_running = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_running) begin
      ring_in_valid = 1'b1;
      ring_in_sof = (flit == 0);
      case (flit)
        0: ring_in_data = {($urandom_range(1) == 0) ? 2'd1 : 2'd2, 1'b0, 5'b0, 8'($urandom_range(255, 1))};
        1: ring_in_data = {8'h0, 8'($urandom_range(6))};
        default: ring_in_data = 16'($urandom);
      endcase
      flit = (flit + 1) % 4;
    end
  end

  // RING CHECK
  // Each flit leaves one ring cycle after it is sampled, with the hop count of a first flit one lower.
  int flits_out = 0;
  int ring_errors = 0;
  logic [15:0] expect_data;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1 && sent_data.size() > 0) begin
      expect_data = sent_data.pop_front();
      if (sent_sof.pop_front())
        expect_data[7:0] = expect_data[7:0] - 8'd1;
      if (ring_out_data !== expect_data)
        ring_errors++;
      flits_out++;
    end
    if (ring_running && ring_in_valid) begin
      sent_data.push_back(ring_in_data);
      sent_sof.push_back(ring_in_sof);
    end
  end

  // PORT CHECK
  int port_errors = 0;

  always @(posedge clk) begin
    if ($realtime >= from_ns && (host_tready !== 1'b0 || tx_tvalid !== 1'b0))
      port_errors++;
  end

  // MAIN
  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(posedge ring_clk);
    ring_running = 1'b1;
    #(to_ns - $realtime);
    $display("IDLE WINDOW %0.1f ns to %0.1f ns: %0d ring flits through, %0d ring errors, %0d port errors", from_ns,
             to_ns, flits_out, ring_errors, port_errors);
    if (flits_out > 0 && ring_errors == 0 && port_errors == 0)
      $display("IDLE BENCH PASS");
    else
      $display("IDLE BENCH FAIL");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module refill_top;

  localparam int WAYS = 8;
  localparam int LATENCY_LIMIT = 6;                   // cycles from request to head, no contention

  sortpack_tb bench ();

  // DESIGN SIGNALS
  wire core_reset = bench.dut.core_reset;
  wire [WAYS-1:0] req_valid = bench.dut.u_prefetch.leaf_req_valid;
  wire [WAYS-1:0][2:0] req_bank = bench.dut.u_prefetch.leaf_req_bank;
  wire [WAYS-1:0] req_grant = bench.dut.u_prefetch.leaf_req_grant;
  wire [WAYS-1:0] ret_valid = bench.dut.u_prefetch.leaf_ret_valid;
  wire wb_valid = bench.dut.u_xbar.wb_valid;
  wire [2:0] wb_bank = bench.dut.u_xbar.wb_bank;
  wire [1:0] net_valid = bench.dut.u_xbar.net_wr_valid;
  wire [1:0][2:0] net_bank = bench.dut.u_xbar.net_wr_bank;
  logic [WAYS-1:0] return_to_head;
  logic [WAYS-1:0] store_to_head;

  for (genvar i = 0; i < WAYS; i++) begin : g_leaf
    assign return_to_head[i] = bench.dut.u_prefetch.g_leaf[i].return_to_head;
    assign store_to_head[i] = bench.dut.u_prefetch.g_leaf[i].store_to_head;
  end

  // MONITOR
  // A record enters the head register at the edge that ends the cycle of its load, straight from the
  // crossbar's return or from the buffer behind the head, and shows at the head from the next cycle.
  typedef struct packed {
    longint load_cycle;
    logic alone;
    logic [2:0] bank;
  } flight_t;

  flight_t in_flight[WAYS][$];
  flight_t in_buffer[WAYS][$];
  longint cycle = 0;
  longint load_cycle[WAYS];
  bit prev_valid[WAYS];
  bit prev_grant[WAYS];
  int direct_count = 0;
  int direct_max = -1;
  int direct_min = 1000;
  int buffered_count = 0;
  int buffered_max = -1;
  int bank_count[8];
  int bank_max[8];
  int granted = 0;
  int unmatched = 0;

  initial begin
    for (int b = 0; b < 8; b++) begin
      bank_count[b] = 0;
      bank_max[b] = -1;
    end
  end

  function automatic bit bank_alone(input int leaf);
    logic [2:0] bank;
    bank = req_bank[leaf];
    if (wb_valid && wb_bank == bank)
      return 1'b0;
    for (int k = 0; k < 2; k++)
      if (net_valid[k] && net_bank[k] == bank)
        return 1'b0;
    for (int j = 0; j < WAYS; j++)
      if (j != leaf && req_valid[j] && req_bank[j] == bank)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge bench.clk) begin
    cycle++;
    if (core_reset === 1'b1) begin
      for (int i = 0; i < WAYS; i++) begin
        in_flight[i].delete();
        in_buffer[i].delete();
        prev_valid[i] = 1'b0;
        prev_grant[i] = 1'b0;
      end
    end else begin
      for (int i = 0; i < WAYS; i++) begin
        flight_t flight;
        int latency;

        // head loads
        if (store_to_head[i]) begin
          if (in_buffer[i].size() == 0) begin
            unmatched++;
          end else begin
            flight = in_buffer[i].pop_front();
            latency = int'(cycle + 1 - flight.load_cycle);
            if (flight.alone) begin
              buffered_count++;
              if (latency > buffered_max)
                buffered_max = latency;
            end
          end
        end
        if (ret_valid[i]) begin
          if (in_flight[i].size() == 0) begin
            unmatched++;
          end else begin
            flight = in_flight[i].pop_front();
            if (return_to_head[i]) begin
              latency = int'(cycle + 1 - flight.load_cycle);
              if (flight.alone) begin
                direct_count++;
                bank_count[flight.bank]++;
                if (latency > direct_max)
                  direct_max = latency;
                if (latency < direct_min)
                  direct_min = latency;
                if (latency > bank_max[flight.bank])
                  bank_max[flight.bank] = latency;
              end
            end else begin
              in_buffer[i].push_back(flight);
            end
          end
        end

        // requests
        if (req_valid[i] && (!prev_valid[i] || prev_grant[i]))
          load_cycle[i] = cycle;
        if (req_valid[i] && req_grant[i]) begin
          flight.load_cycle = load_cycle[i];
          flight.alone = (cycle == load_cycle[i]) && bank_alone(i);
          flight.bank = req_bank[i];
          in_flight[i].push_back(flight);
          granted++;
        end
        prev_valid[i] = req_valid[i];
        prev_grant[i] = req_grant[i];
      end
    end
  end

  // RESULT
  final begin
    for (int b = 0; b < 8; b++)
      $display("refill bank %0d: %0d requests alone at the bank into an empty head, at most %0d cycles request to head", b,
               bank_count[b], bank_max[b]);
    $display("refill: %0d grants, %0d requests alone at their bank, %0d of them into an empty head (%0d to %0d cycles), %0d behind earlier records (at most %0d cycles to the head)",
             granted, direct_count + buffered_count, direct_count, direct_min, direct_max, buffered_count, buffered_max);
    $display("FIGURE refill_max_cycles %0d", direct_max);
    $display("FIGURE refill_requests %0d", direct_count);
    if (direct_count == 0 || direct_max > LATENCY_LIMIT || unmatched != 0)
      $display("REFILL FAIL: %0d requests measured, at most %0d cycles against %0d, %0d returns or head loads without a request",
               direct_count, direct_max, LATENCY_LIMIT, unmatched);
    else
      $display("REFILL PASS");
  end

endmodule

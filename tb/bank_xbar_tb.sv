`timescale 1ns/1ps

module bank_xbar_tb;

  localparam int WAYS = 8;
  localparam int LATENCY_LIMIT = 6;                   // cycles from request to head, no contention
  localparam int WAIT_LIMIT = 8;                      // cycles a refill read may wait for its bank
  localparam int RETURN_CYCLES = 3;                   // grant to leaf_ret_valid
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 30000;

  // CLOCK AND RESET
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic core_reset = 1'b1;

  // Whole picoseconds for each half, so that the period is exactly the one asked for.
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

  // PASS CONTROL
  logic       pass_start = 1'b0;
  logic       pass_slot = 1'b0;
  logic       pass_src_buffer = 1'b0;
  logic       pass_first = 1'b0;
  logic [8:0] pass_count = '0;
  logic [9:0] pass_run_length = '0;

  // LEAF PORTS
  logic [WAYS-1:0]        leaf_req_valid;
  logic [WAYS-1:0][2:0]   leaf_req_bank;
  logic [WAYS-1:0][6:0]   leaf_req_row;
  logic [WAYS-1:0]        leaf_req_grant;
  logic [WAYS-1:0]        leaf_ret_valid;
  logic [WAYS-1:0][55:0]  leaf_ret_key;
  logic [WAYS-1:0]        leaf_head_valid;
  logic [WAYS-1:0]        leaf_head_end;
  logic [WAYS-1:0][55:0]  leaf_head_key;
  logic [WAYS-1:0]        leaf_pop = '0;

  // WRITE PORTS
  logic            wb_valid = 1'b0;
  logic [2:0]      wb_bank = '0;
  logic [6:0]      wb_row = '0;
  logic [55:0]     wb_key = '0;
  logic [1:0]      net_wr_valid = '0;
  logic [1:0][2:0] net_wr_bank = '0;
  logic [1:0][6:0] net_wr_row = '0;
  logic [1:0][55:0] net_wr_key = '0;
  logic [1:0]      net_wr_grant;

  prefetch #(.MERGE_WAYS(WAYS)) u_prefetch (
    .clk(clk),
    .core_reset(core_reset),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_src_buffer(pass_src_buffer),
    .pass_first(pass_first),
    .pass_count(pass_count),
    .pass_run_length(pass_run_length),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_bank(leaf_req_bank),
    .leaf_req_row(leaf_req_row),
    .leaf_req_grant(leaf_req_grant),
    .leaf_ret_valid(leaf_ret_valid),
    .leaf_ret_key(leaf_ret_key),
    .leaf_head_valid(leaf_head_valid),
    .leaf_head_end(leaf_head_end),
    .leaf_head_key(leaf_head_key),
    .leaf_pop(leaf_pop)
  );

  bank_xbar #(.MERGE_WAYS(WAYS)) u_xbar (
    .clk(clk),
    .core_reset(core_reset),
    .leaf_req_valid(leaf_req_valid),
    .leaf_req_bank(leaf_req_bank),
    .leaf_req_row(leaf_req_row),
    .leaf_req_grant(leaf_req_grant),
    .leaf_ret_valid(leaf_ret_valid),
    .leaf_ret_key(leaf_ret_key),
    .wb_valid(wb_valid),
    .wb_bank(wb_bank),
    .wb_row(wb_row),
    .wb_key(wb_key),
    .net_wr_valid(net_wr_valid),
    .net_wr_bank(net_wr_bank),
    .net_wr_row(net_wr_row),
    .net_wr_key(net_wr_key),
    .net_wr_grant(net_wr_grant)
  );

  // ERRORS
  int errors = 0;
  longint cycle = 0;
  string phase = "reset";

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bank_xbar_tb: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", phase, cycle, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      finish_bench();
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_bench();
  end

  // STIMULUS RANDOM NUMBERS
  // Each driver keeps its own state, so that every simulator sees the same stimulus.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // KEYS
  // A key names its data set, run and record, so a wrong row or bank shows in the key.
  function automatic logic [55:0] key_value(input int set, input int run, input int record);
    logic [31:0] mix;
    mix = (32'(set) * 32'h9E37_79B1) ^ (32'(run) * 32'h85EB_CA77) ^ (32'(record) * 32'hC2B2_AE3D);
    return {8'(set), 8'(run), 8'(record), mix};
  endfunction

  // EXPECTED LEAF STREAMS
  typedef struct packed {
    logic        is_end;
    logic [2:0]  bank;
    logic [6:0]  row;
    logic [55:0] key;
  } item_t;

  item_t expect_items[WAYS][$];
  item_t expect_requests[WAYS][$];

  // Bank and row follow the run-bank map: a network run sits in bank r mod 8, and a merged run j
  // is striped from bank 2j mod 8 with row floor(P/8) at vector position P.
  task automatic build_pass(input int set, input bit slot, input bit buffer, input bit first, input int count,
                            input int run_length);
    for (int i = 0; i < WAYS; i++) begin
      expect_items[i].delete();
      expect_requests[i].delete();
      for (int group = 0; group * WAYS * run_length < count; group++) begin
        int start;
        int run;
        start = group * WAYS * run_length + i * run_length;
        run = group * WAYS + i;
        for (int position = start; position < start + run_length && position < count; position++) begin
          item_t item;
          int record;
          record = position - start;
          item.is_end = 1'b0;
          if (first) begin
            item.bank = 3'(run % 8);
            item.row = {slot, buffer, 5'(8 * (run / 8) + record)};
          end else begin
            item.bank = 3'((record + 2 * run) % 8);
            item.row = {slot, buffer, 5'(position / 8)};
          end
          item.key = key_value(set, run, record);
          expect_items[i].push_back(item);
          expect_requests[i].push_back(item);
        end
        expect_items[i].push_back('{is_end: 1'b1, bank: 3'd0, row: 7'd0, key: 56'd0});
      end
    end
  endtask

  // MONITOR
  typedef struct packed {
    longint      load_cycle;
    longint      grant_cycle;
    logic        contended;
    logic [2:0]  bank;
    logic [55:0] key;
    int          number;
  } flight_t;

  flight_t return_queue[WAYS][$];
  flight_t buffer_queue[WAYS][$];

  int request_index[WAYS];
  int head_index[WAYS];
  longint load_cycle[WAYS];
  bit prev_req_valid[WAYS];
  bit prev_req_grant[WAYS];
  logic [2:0] prev_req_bank[WAYS];
  logic [6:0] prev_req_row[WAYS];
  bit prev_head_valid[WAYS];
  bit prev_head_end[WAYS];
  logic [55:0] prev_head_key[WAYS];
  bit prev_pop[WAYS];
  int last_served[8];

  // Per record of the current pass, as seen at the head
  int head_latency[WAYS][256];
  int return_latency[WAYS][256];
  int request_wait[WAYS][256];
  bit record_contended[WAYS][256];
  logic [2:0] record_bank[WAYS][256];

  int max_wait = 0;
  int late_returns = 0;                               // returns off the crossbar's fixed delay
  bit wait_check = 1'b1;                              // off while the latency run holds a request
  longint grants_total = 0;
  longint waited_grants = 0;
  longint bank_conflict_cycles = 0;
  longint net_writes_taken = 0;
  longint wb_writes = 0;
  longint records_checked = 0;
  longint markers_checked = 0;
  int net_taken[2] = '{0, 0};                         // grants seen, cleared by the network drivers

  task automatic monitor_reset();
    for (int i = 0; i < WAYS; i++) begin
      return_queue[i].delete();
      buffer_queue[i].delete();
      request_index[i] = 0;
      head_index[i] = 0;
      prev_req_valid[i] = 1'b0;
      prev_req_grant[i] = 1'b0;
      prev_head_valid[i] = 1'b0;
      prev_pop[i] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      last_served[b] = WAYS - 1;
    end
  endtask

  function automatic void check_known();
    if ($isunknown(leaf_req_valid) || $isunknown(leaf_req_grant) || $isunknown(leaf_ret_valid) ||
        $isunknown(leaf_head_valid) || $isunknown(leaf_head_end) || $isunknown(net_wr_grant)) begin
      fail($sformatf("unknown control output: req_valid %b grant %b ret_valid %b head_valid %b head_end %b net_grant %b",
                     leaf_req_valid, leaf_req_grant, leaf_ret_valid, leaf_head_valid, leaf_head_end, net_wr_grant));
    end
  endfunction

  // Per bank: one access a cycle, write-back first, then reads in round-robin order, then network writes.
  function automatic void check_arbitration();
    for (int b = 0; b < 8; b++) begin
      int users;
      int readers;
      int granted;
      int expected;
      bit wb_hit;
      wb_hit = wb_valid && (wb_bank == 3'(b));
      users = int'(wb_hit);
      readers = 0;
      granted = -1;
      expected = -1;
      for (int i = 0; i < WAYS; i++) begin
        if (leaf_req_valid[i] && leaf_req_bank[i] == 3'(b)) begin
          readers++;
          if (leaf_req_grant[i]) begin
            users++;
            granted = i;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (net_wr_grant[p] && net_wr_bank[p] == 3'(b)) begin
          users++;
        end
      end
      if (users > 1) begin
        fail($sformatf("bank %0d serves %0d accesses in one cycle", b, users));
      end
      if (readers > 1 || (readers > 0 && wb_hit)) begin
        bank_conflict_cycles++;
      end
      if (readers > 0 && !wb_hit) begin
        for (int d = 1; d <= WAYS && expected < 0; d++) begin
          int candidate;
          candidate = (last_served[b] + d) % WAYS;
          if (leaf_req_valid[candidate] && leaf_req_bank[candidate] == 3'(b)) begin
            expected = candidate;
          end
        end
        if (granted != expected) begin
          fail($sformatf("bank %0d granted leaf %0d, round-robin order gives leaf %0d", b, granted, expected));
        end
        last_served[b] = expected;
      end
      if (readers == 0 && !wb_hit) begin
        for (int p = 0; p < 2; p++) begin
          bit wants;
          bit ahead;
          wants = net_wr_valid[p] && net_wr_bank[p] == 3'(b);
          ahead = (p == 1) && net_wr_valid[0] && net_wr_bank[0] == 3'(b);
          if (wants && !ahead && !net_wr_grant[p]) begin
            fail($sformatf("bank %0d idle but network write path %0d not granted", b, p));
          end
          if (wants && ahead && net_wr_grant[p]) begin
            fail($sformatf("bank %0d granted network path 1 ahead of path 0", b));
          end
        end
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      if (leaf_req_grant[i] && !leaf_req_valid[i]) begin
        fail($sformatf("leaf %0d granted without a request", i));
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (net_wr_grant[p] && !net_wr_valid[p]) begin
        fail($sformatf("network path %0d granted without a write", p));
      end
    end
  endfunction

  function automatic void check_leaf(input int i);
    bit head_new;

    // Head: a new item appears after a pop or into an empty head
    if (prev_head_valid[i] && !prev_pop[i]) begin
      if (!leaf_head_valid[i]) begin
        fail($sformatf("leaf %0d head vanished without a pop", i));
      end else if (leaf_head_end[i] != prev_head_end[i] || (!leaf_head_end[i] && leaf_head_key[i] != prev_head_key[i])) begin
        fail($sformatf("leaf %0d head changed without a pop", i));
      end
    end
    head_new = leaf_head_valid[i] && (!prev_head_valid[i] || prev_pop[i]);
    if (head_new) begin
      if (head_index[i] >= expect_items[i].size()) begin
        fail($sformatf("leaf %0d shows an item after its last one", i));
      end else begin
        item_t item;
        item = expect_items[i][head_index[i]];
        if (item.is_end) begin
          if (!leaf_head_end[i]) begin
            fail($sformatf("leaf %0d item %0d: record %h where an end marker is due", i, head_index[i], leaf_head_key[i]));
          end
          markers_checked++;
        end else if (leaf_head_end[i]) begin
          fail($sformatf("leaf %0d item %0d: end marker where record %h is due", i, head_index[i], item.key));
        end else if (buffer_queue[i].size() == 0) begin
          fail($sformatf("leaf %0d head shows a record that never returned", i));
        end else begin
          flight_t flight;
          flight = buffer_queue[i].pop_front();
          if (leaf_head_key[i] !== item.key) begin
            fail($sformatf("leaf %0d item %0d: head key %h, expected %h", i, head_index[i], leaf_head_key[i], item.key));
          end
          records_checked++;
          head_latency[i][flight.number] = int'(cycle - flight.load_cycle);
          record_contended[i][flight.number] = flight.contended;
        end
        head_index[i]++;
      end
    end
    if (leaf_pop[i] && !leaf_head_valid[i]) begin
      fail($sformatf("bench popped leaf %0d with an empty head", i));
    end

    // Return: in request order, a fixed time after the grant
    if (leaf_ret_valid[i]) begin
      if (return_queue[i].size() == 0) begin
        fail($sformatf("leaf %0d return without a request", i));
      end else begin
        flight_t flight;
        flight = return_queue[i].pop_front();
        if (leaf_ret_key[i] !== flight.key) begin
          fail($sformatf("leaf %0d return key %h, expected %h (bank %0d)", i, leaf_ret_key[i], flight.key, flight.bank));
        end
        return_latency[i][flight.number] = int'(cycle - flight.grant_cycle);
        if (cycle - flight.grant_cycle != longint'(RETURN_CYCLES)) begin
          late_returns++;
          if (late_returns == 1) begin
            fail($sformatf("FAIL return latency: leaf %0d bank %0d returned %0d cycles after its grant, not %0d",
                           i, flight.bank, cycle - flight.grant_cycle, RETURN_CYCLES));
          end
        end
        buffer_queue[i].push_back(flight);
      end
    end

    // Request: held with the same address until granted, and in position order
    if (prev_req_valid[i] && !prev_req_grant[i]) begin
      if (!leaf_req_valid[i] || leaf_req_bank[i] != prev_req_bank[i] || leaf_req_row[i] != prev_req_row[i]) begin
        fail($sformatf("leaf %0d dropped or changed a request before its grant", i));
      end
    end
    if (leaf_req_valid[i] && (!prev_req_valid[i] || prev_req_grant[i])) begin
      load_cycle[i] = cycle;
      if (request_index[i] >= expect_requests[i].size()) begin
        fail($sformatf("leaf %0d requests past its runs (bank %0d row %0d)", i, leaf_req_bank[i], leaf_req_row[i]));
      end else if (leaf_req_bank[i] != expect_requests[i][request_index[i]].bank ||
                   leaf_req_row[i] != expect_requests[i][request_index[i]].row) begin
        fail($sformatf("leaf %0d request %0d at bank %0d row %0d, expected bank %0d row %0d", i, request_index[i],
                       leaf_req_bank[i], leaf_req_row[i], expect_requests[i][request_index[i]].bank,
                       expect_requests[i][request_index[i]].row));
      end
    end
    if (leaf_req_valid[i] && leaf_req_grant[i] && request_index[i] < expect_requests[i].size()) begin
      flight_t flight;
      int wait_cycles;
      bit others;
      wait_cycles = int'(cycle - load_cycle[i]);
      others = wb_valid && wb_bank == leaf_req_bank[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j != i && leaf_req_valid[j]) begin
          others = 1'b1;
        end
      end
      flight.load_cycle = load_cycle[i];
      flight.grant_cycle = cycle;
      flight.contended = others || wait_cycles != 0;
      flight.bank = leaf_req_bank[i];
      flight.key = expect_requests[i][request_index[i]].key;
      flight.number = request_index[i];
      return_queue[i].push_back(flight);
      request_wait[i][request_index[i]] = wait_cycles;
      record_bank[i][request_index[i]] = leaf_req_bank[i];
      grants_total++;
      if (wait_cycles > 0) begin
        waited_grants++;
      end
      if (wait_check && wait_cycles > max_wait) begin
        max_wait = wait_cycles;
      end
      if (wait_check && wait_cycles > WAIT_LIMIT) begin
        fail($sformatf("FAIL refill wait: leaf %0d waited %0d cycles for bank %0d", i, wait_cycles, leaf_req_bank[i]));
      end
      request_index[i]++;
    end
    if (wait_check && leaf_req_valid[i] && !leaf_req_grant[i] && cycle - load_cycle[i] == 64) begin
      fail($sformatf("leaf %0d request stuck at bank %0d for 64 cycles", i, leaf_req_bank[i]));
    end

    prev_req_valid[i] = leaf_req_valid[i];
    prev_req_grant[i] = leaf_req_grant[i];
    prev_req_bank[i] = leaf_req_bank[i];
    prev_req_row[i] = leaf_req_row[i];
    prev_head_valid[i] = leaf_head_valid[i];
    prev_head_end[i] = leaf_head_end[i];
    prev_head_key[i] = leaf_head_key[i];
    prev_pop[i] = leaf_pop[i];
  endfunction

  // Values are those of the cycle that this edge ends.
  always @(posedge clk) begin
    if (core_reset) begin
      monitor_reset();
    end else begin
      check_known();
      if (pass_start) begin
        for (int i = 0; i < WAYS; i++) begin
          if (return_queue[i].size() != 0 || buffer_queue[i].size() != 0) begin
            fail($sformatf("leaf %0d still holds records at the next pass start", i));
          end
          return_queue[i].delete();
          buffer_queue[i].delete();
          request_index[i] = 0;
          head_index[i] = 0;
          for (int k = 0; k < 256; k++) begin
            head_latency[i][k] = -1;
            return_latency[i][k] = -1;
            request_wait[i][k] = -1;
            record_contended[i][k] = 1'b1;
          end
        end
      end
      check_arbitration();
      for (int i = 0; i < WAYS; i++) begin
        check_leaf(i);
      end
      if (wb_valid) begin
        wb_writes++;
      end
      for (int p = 0; p < 2; p++) begin
        if (net_wr_valid[p] && net_wr_grant[p]) begin
          net_writes_taken++;
          net_taken[p]++;
        end
      end
    end
    cycle++;
  end

  // POP DRIVER
  // Modes: 0 none, 1 one leaf a given number of records, 2 every leaf at random.
  int pop_mode = 0;
  int pop_leaf = 0;
  int pop_left = 0;
  int pop_percent[WAYS];
  bit pop_burst = 1'b0;                               // pop only in six cycles out of sixteen
  logic [31:0] pop_random = 32'h1234_5678;

  always @(negedge clk) begin
    leaf_pop = '0;
    case (pop_mode)
      1: begin
        if (pop_left > 0 && leaf_head_valid[pop_leaf] && !leaf_head_end[pop_leaf]) begin
          leaf_pop[pop_leaf] = 1'b1;
          pop_left--;
        end
      end
      2: begin
        for (int i = 0; i < WAYS; i++) begin
          pop_random = next_random(pop_random);
          if (leaf_head_valid[i] && int'(pop_random % 100) < pop_percent[i] && (!pop_burst || cycle % 16 < 6)) begin
            leaf_pop[i] = 1'b1;
          end
        end
      end
      default: ;
    endcase
  end

  // WRITE-BACK AND NETWORK DRIVERS
  task automatic write_back(input logic [2:0] bank, input logic [6:0] row, input logic [55:0] key);
    @(negedge clk);
    wb_valid = 1'b1;
    wb_bank = bank;
    wb_row = row;
    wb_key = key;
  endtask

  task automatic write_back_idle();
    @(negedge clk);
    wb_valid = 1'b0;
  endtask

  // Merged runs of 64 records into slot 0 pong, as a first pass writes them, with gaps and one idle
  // cycle at every run end. The vector is written three times over.
  bit wb_stream_done = 1'b0;

  task automatic write_back_stream();
    logic [31:0] state;
    state = 32'h0BAD_5EED;
    for (int round = 0; round < 3; round++) begin
      for (int run = 0; run < 4; run++) begin
        for (int record = 0; record < 64; record++) begin
          int position;
          state = next_random(state);
          if (state % 4 == 0) begin
            write_back_idle();
          end
          position = 64 * run + record;
          write_back(3'((record + 2 * run) % 8), {1'b0, 1'b1, 5'(position / 8)}, key_value(2, run, record));
        end
        write_back_idle();
      end
    end
    wb_stream_done = 1'b1;
  endtask

  // Network runs of eight records into slot 1 ping, even runs on path 0 and odd runs on path 1,
  // twice over. Each write is held until its grant.
  bit net_done[2] = '{1'b0, 1'b0};

  task automatic network_path(input int p);
    logic [31:0] state;
    state = 32'h5EED_0000 + 32'(p);
    @(negedge clk);
    for (int run = p; run < 64; run += 2) begin
      for (int record = 0; record < 8; record++) begin
        state = next_random(state);
        if (state % 4 == 0) begin
          net_wr_valid[p] = 1'b0;
          @(negedge clk);
        end
        net_taken[p] = 0;
        net_wr_valid[p] = 1'b1;
        net_wr_bank[p] = 3'((run % 32) % 8);
        net_wr_row[p] = {1'b1, 1'b0, 5'(8 * ((run % 32) / 8) + record)};
        net_wr_key[p] = key_value(3, run % 32, record);
        do begin
          @(negedge clk);
        end while (net_taken[p] == 0);
      end
    end
    net_wr_valid[p] = 1'b0;
    net_done[p] = 1'b1;
  endtask

  // PASS HELPERS
  task automatic start_pass(input int set, input bit slot, input bit buffer, input bit first, input int count,
                            input int run_length);
    build_pass(set, slot, buffer, first, count, run_length);
    @(negedge clk);
    pass_slot = slot;
    pass_src_buffer = buffer;
    pass_first = first;
    pass_count = 9'(count);
    pass_run_length = 10'(run_length);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
  endtask

  task automatic wait_quiet(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = (leaf_req_valid == '0) ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("leaf requests did not stop within %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic bit pass_consumed();
    for (int i = 0; i < WAYS; i++) begin
      if (head_index[i] != expect_items[i].size() || leaf_head_valid[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A negative percent keeps each leaf's own pop rate.
  task automatic drain_pass(input int percent, input int limit);
    int waited;
    for (int i = 0; i < WAYS && percent >= 0; i++) begin
      pop_percent[i] = percent;
    end
    pop_mode = 2;
    waited = 0;
    while (!pass_consumed()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("pass not consumed in time");
        for (int i = 0; i < WAYS; i++) begin
          $display("  leaf %0d consumed %0d of %0d items", i, head_index[i], expect_items[i].size());
        end
        break;
      end
    end
    pop_mode = 0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < WAYS; i++) begin
      if (leaf_head_valid[i] || leaf_req_valid[i]) begin
        fail($sformatf("leaf %0d still active after its last group", i));
      end
    end
  endtask

  // LATENCY WITHOUT CONTENTION
  // Every leaf holds eight records and no leaf requests. For leaf i the write-back holds its next
  // request (record 8) off bank 2i while its eight records are popped, so its buffer is empty. The
  // leaf is then popped whenever its head shows a record, and records 9 to 16 each come from a
  // different bank with no other requester, straight into the empty head.
  int pair_latency[WAYS][8];
  int pair_return[WAYS][8];

  task automatic measure_latency();
    phase = "latency";
    start_pass(1, 1'b0, 1'b0, 1'b0, 256, 32);
    wait_quiet(200);
    for (int i = 0; i < WAYS; i++) begin
      if (!leaf_head_valid[i] || leaf_head_end[i] || head_index[i] != 1) begin
        fail($sformatf("leaf %0d head not showing its first record after the fill", i));
      end
    end

    wait_check = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      int waited;
      write_back(3'((2 * i) % 8), 7'(96 + i), key_value(9, i, 0));
      pop_leaf = i;
      pop_left = 8;
      pop_mode = 1;
      waited = 0;
      while (leaf_head_valid[i] && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      pop_mode = 0;
      repeat (2) @(negedge clk);
      if (leaf_head_valid[i] || !leaf_req_valid[i] || leaf_req_bank[i] != 3'((2 * i) % 8)) begin
        fail($sformatf("leaf %0d not empty with its request held at bank %0d", i, (2 * i) % 8));
      end
      write_back_idle();
      pop_left = 9;
      pop_mode = 1;
      waited = 0;
      while (pop_left > 0 && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      if (pop_left > 0) begin
        fail($sformatf("leaf %0d: %0d of its records never reached the head", i, pop_left));
      end
      pop_mode = 0;
      wait_quiet(100);

      for (int k = 9; k <= 16; k++) begin
        int bank;
        bank = int'(record_bank[i][k]);
        if (bank != (k + 2 * i) % 8) begin
          fail($sformatf("leaf %0d record %0d came from bank %0d", i, k, bank));
        end
        if (head_latency[i][k] < 0 || return_latency[i][k] < 0) begin
          fail($sformatf("leaf %0d record %0d from bank %0d not measured", i, k, bank));
        end else if (record_contended[i][k] || request_wait[i][k] != 0) begin
          fail($sformatf("leaf %0d record %0d met contention in the latency run", i, k));
        end
        pair_latency[i][bank] = head_latency[i][k];
        pair_return[i][bank] = return_latency[i][k];
      end
    end

    wait_check = 1'b1;
    drain_pass(70, 400);

    begin
      int worst;
      int worst_leaf;
      int worst_bank;
      int best;
      int at_worst;
      worst = -1;
      best = 1000;
      worst_leaf = 0;
      worst_bank = 0;
      at_worst = 0;
      for (int i = 0; i < WAYS; i++) begin
        for (int b = 0; b < 8; b++) begin
          $display("refill leaf %0d bank %0d: %0d cycles request to head, return %0d cycles after grant", i, b,
                   pair_latency[i][b], pair_return[i][b]);
          if (pair_latency[i][b] > worst) begin
            worst = pair_latency[i][b];
            worst_leaf = i;
            worst_bank = b;
          end
          if (pair_latency[i][b] < best) begin
            best = pair_latency[i][b];
          end
          if (pair_latency[i][b] > LATENCY_LIMIT) begin
            fail($sformatf("FAIL latency limit: leaf %0d bank %0d takes %0d cycles, limit %0d", i, b,
                           pair_latency[i][b], LATENCY_LIMIT));
          end
        end
      end
      for (int i = 0; i < WAYS; i++) begin
        for (int b = 0; b < 8; b++) begin
          if (pair_latency[i][b] == worst) begin
            at_worst++;
          end
        end
      end
      if (best != worst) begin
        fail($sformatf("FAIL unequal latency: pairs range from %0d to %0d cycles", best, worst));
      end
      $display("farthest pair leaf %0d bank %0d, %0d of %0d pairs at %0d cycles", worst_leaf, worst_bank, at_worst,
               WAYS * 8, worst);
      $display("FIGURE refill_latency_max %0d", worst);
    end
  endtask

  // CONTENTION
  // Every leaf refills at once from the striped runs of slot 0 ping, while the write-back fills slot 0
  // pong and both network paths fill slot 1 ping.
  task automatic contention();
    int passes;
    int profile[6][WAYS];
    phase = "contention";
    max_wait = 0;
    bank_conflict_cycles = 0;
    waited_grants = 0;
    grants_total = 0;
    wb_writes = 0;
    net_writes_taken = 0;
    for (int i = 0; i < WAYS; i++) begin
      profile[0][i] = 100;
      profile[1][i] = 50;
      profile[2][i] = 20 + 10 * i;
      profile[3][i] = 95 - 5 * i;
      profile[4][i] = 100;
      profile[5][i] = (i == 3) ? 5 : 100;
    end
    fork
      write_back_stream();
      network_path(0);
      network_path(1);
    join_none
    passes = 0;
    while (passes < 12 || !(wb_stream_done && net_done[0] && net_done[1])) begin
      longint started;
      started = cycle;
      start_pass(1, 1'b0, 1'b0, 1'b0, 256, 32);
      for (int i = 0; i < WAYS; i++) begin
        pop_percent[i] = profile[passes % 6][i];
      end
      pop_burst = (passes % 6 == 4);
      drain_pass(-1, 2000);
      begin
        int lowest;
        int highest;
        string timing;
        string streams;
        lowest = 100;
        highest = 0;
        for (int i = 0; i < WAYS; i++) begin
          lowest = (pop_percent[i] < lowest) ? pop_percent[i] : lowest;
          highest = (pop_percent[i] > highest) ? pop_percent[i] : highest;
        end
        timing = pop_burst ? "in bursts" : "steady";
        streams = (wb_stream_done && net_done[0] && net_done[1]) ? "done" : "running";
        $display("contention pass %0d: pops %0d to %0d percent %s, %0d cycles, writes %s", passes, lowest, highest, timing,
                 cycle - started, streams);
      end
      passes++;
      if (passes > 40) begin
        fail("write-back and network streams did not finish");
        break;
      end
    end
    wait fork;
    pop_burst = 1'b0;
    $display("contention: %0d passes, %0d refill grants, %0d waited, longest wait %0d cycles (limit %0d)", passes,
             grants_total, waited_grants, max_wait, WAIT_LIMIT);
    $display("contention: %0d bank cycles with competing requests, %0d write-backs, %0d network writes", bank_conflict_cycles,
             wb_writes, net_writes_taken);
    $display("FIGURE refill_wait_max %0d", max_wait);
  endtask

  // READBACK
  // The competing writes are read back: the write-back's merged runs as a second pass, the network
  // runs as a first pass, the last one cut short so that some runs are short or empty.
  task automatic readback();
    longint checked_before;
    phase = "readback write-back";
    checked_before = records_checked;
    start_pass(2, 1'b0, 1'b1, 1'b0, 256, 64);
    drain_pass(70, 1000);
    $display("readback of the write-back runs: %0d records", records_checked - checked_before);
    phase = "readback network";
    checked_before = records_checked;
    start_pass(3, 1'b1, 1'b0, 1'b1, 256, 8);
    drain_pass(80, 1000);
    $display("readback of the network runs: %0d records", records_checked - checked_before);
    phase = "readback short vector";
    checked_before = records_checked;
    start_pass(3, 1'b1, 1'b0, 1'b1, 197, 8);
    drain_pass(60, 1000);
    $display("readback of a 197-record first pass: %0d records", records_checked - checked_before);
  endtask

  // PRELOAD
  // Slot 0 ping holds eight runs of 32 records, run i striped from bank 2i mod 8.
  task automatic preload();
    phase = "preload";
    for (int run = 0; run < WAYS; run++) begin
      for (int record = 0; record < 32; record++) begin
        write_back(3'((record + 2 * run) % 8), {1'b0, 1'b0, 5'((32 * run + record) / 8)}, key_value(1, run, record));
      end
    end
    write_back_idle();
  endtask

  // SEQUENCE
  initial begin
    for (int i = 0; i < WAYS; i++) begin
      pop_percent[i] = 0;
    end
    repeat (6) @(negedge clk);
    core_reset = 1'b0;
    repeat (2) @(negedge clk);
    preload();
    measure_latency();
    contention();
    readback();
    phase = "end";
    repeat (4) @(negedge clk);
    $display("%0d records and %0d end markers checked at the heads in %0d cycles", records_checked, markers_checked, cycle);
    if (late_returns > 0) begin
      fail($sformatf("FAIL return latency: %0d returns not %0d cycles after their grant", late_returns, RETURN_CYCLES));
    end
    finish_bench();
  end

endmodule

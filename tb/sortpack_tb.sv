`timescale 1ns/1ps

module sortpack_tb;

  localparam logic [31:0] ID_VALUE = 32'h5350_0001;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_2D01;
  localparam logic [31:0] CTRL_BITS = 32'h0000_3F01;
  localparam int RING_FRAMES = 1024;
  localparam int ERROR_LIMIT = 12;
  localparam int SNAPSHOT_WAIT = 70;                  // ring cycles, a snapshot's age and margin
  localparam int SETTLE_WAIT = 24;                    // ring cycles from a register write to the core

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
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

  // TEST STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s cycle %0d ring cycle %0d: %s", test_name, cycle, ring_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // A stopped clock stays low and keeps its phase.
  bit clk_running = 1'b1;
  bit ring_clk_running = 1'b1;

  // CORE CLOCK
  // Whole picoseconds for each half, so that the period is exactly the one asked for.
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = clk_running;
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  end

  // RING CLOCK
  // An odd start offset. The periods share no small multiple, so the phase between the clocks keeps moving.
  initial begin
    #1.337;
    forever begin
      ring_clk = ring_clk_running;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // WATCHDOG
  initial begin
    #400us;
    $display("BENCH FAIL: watchdog at %0t, test %s did not finish", $realtime, test_name);
    $finish;
  end

  // HOST DRIVER
  typedef struct packed {
    logic [2:0] user;
    logic last;
    logic [255:0] data;
  } beat_t;

  beat_t host_queue[$];
  int host_gap_percent = 0;
  bit host_taken = 1'b0;
  bit host_hold = 1'b0;

  int host_pause_permille = 0;
  int host_pause_left = 0;

  always @(negedge clk) begin
    if (host_tvalid && host_taken) begin
      void'(host_queue.pop_front());
      host_tvalid = 1'b0;
      if ($urandom_range(999) < host_pause_permille)
        host_pause_left = $urandom_range(1500, 100);
    end
    if (host_pause_left > 0)
      host_pause_left--;
    else if (!host_tvalid && !host_hold && host_queue.size() > 0 && $urandom_range(99) >= host_gap_percent) begin
      host_tvalid = 1'b1;
      host_tdata = host_queue[0].data;
      host_tlast = host_queue[0].last;
      host_tuser = host_queue[0].user;
    end
    if (!host_tvalid) begin
      host_tdata = {8{$urandom}};
      host_tlast = 1'(($urandom_range(3)) == 0);
      host_tuser = 3'($urandom_range(7));
    end
  end

  // TRANSMIT READY
  // Modes: 0 always ready, 1 random, 2 random with long stalls, 3 set by the test.
  int ready_mode = 0;
  int ready_percent = 60;
  int stall_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: tx_tready = 1'b1;
      1: tx_tready = ($urandom_range(99) < ready_percent);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          tx_tready = 1'b0;
        end else if ($urandom_range(299) == 0) begin
          stall_left = $urandom_range(400, 40);
          tx_tready = 1'b0;
        end else begin
          tx_tready = ($urandom_range(99) < ready_percent);
        end
      end
      default: ;
    endcase
  end

  // CONFIGURATION AS HELD
  logic [31:0] ring_ctrl = CTRL_DEFAULT;
  logic [31:0] ring_tag = 32'h0;
  logic [5:0] core_max_entries = 6'd45;
  logic [7:0] core_tag = 8'h00;
  logic core_enable = 1'b1;
  bit cfg_unsettled = 1'b0;

  // SCOREBOARD
  typedef struct packed {
    logic vector_end;
    logic user;
    logic last;
    logic [255:0] data;
  } word_t;

  word_t expect_queue[$];
  bit sb_open = 1'b0;
  bit sb_discarding = 1'b0;
  logic sb_operation = 1'b0;
  int sb_count = 0;
  logic [47:0] sb_address[256];
  logic [63:0] sb_data[256];
  logic [5:0] sb_max_entries;
  logic [7:0] sb_tag;
  logic [7:0] sb_sequence;
  int next_sequence = 0;
  int count_overlong = 0;
  int count_truncated = 0;
  int count_elements = 0;
  int count_vectors = 0;
  int count_packets = 0;
  int count_discarded_beats = 0;
  int vectors_opened = 0;
  longint last_beat_cycle = -2;
  longint boundary_cycle = -2;                        // last or first beat taken
  longint vector_end_cycles[$];

  task automatic predict_vector();
    int order[256];
    logic [47:0] entry_address[256];
    logic [63:0] entry_data[256];
    int entries;
    int limit;
    int first;
    int run_end;
    word_t word;
    entries = 0;
    for (int i = 0; i < sb_count; i++) begin
      int j;
      int moving;
      moving = i;
      j = i;
      while (j > 0 && sb_address[order[j - 1]] > sb_address[moving]) begin
        order[j] = order[j - 1];
        j--;
      end
      order[j] = moving;
    end
    for (int i = 0; i < sb_count; i++) begin
      if (entries > 0 && entry_address[entries - 1] == sb_address[order[i]]) begin
        if (sb_operation)
          entry_data[entries - 1] = entry_data[entries - 1] + sb_data[order[i]];
        else
          entry_data[entries - 1] = sb_data[order[i]];
      end else begin
        entry_address[entries] = sb_address[order[i]];
        entry_data[entries] = sb_data[order[i]];
        entries++;
      end
    end
    limit = (sb_max_entries == 0 || sb_max_entries > 45) ? 45 : int'(sb_max_entries);
    first = 0;
    while (first < entries) begin
      run_end = first;
      while (run_end < entries && entry_address[run_end][47:21] == entry_address[first][47:21])
        run_end++;
      for (int start = first; start < run_end; start += limit) begin
        int count;
        bit last_packet;
        count = (run_end - start < limit) ? run_end - start : limit;
        last_packet = (start + count == entries);
        word = '0;
        word.user = 1'b1;
        word.data[15:0] = entry_address[start][47:32];
        word.data[26:16] = entry_address[start][31:21];
        word.data[27] = sb_operation;
        word.data[28] = last_packet;
        word.data[39:32] = 8'(count);
        word.data[55:48] = sb_tag;
        word.data[71:64] = sb_sequence;
        expect_queue.push_back(word);
        for (int w = 0; w < count; w += 3) begin
          word = '0;
          for (int s = 0; s < 3 && w + s < count; s++)
            word.data[85 * s +: 85] = {entry_address[start + w + s][20:0], entry_data[start + w + s]};
          word.last = (w + 3 >= count);
          word.vector_end = word.last && last_packet;
          expect_queue.push_back(word);
        end
      end
      first = run_end;
    end
  endtask

  task automatic close_vector();
    predict_vector();
    count_elements += sb_count;
    sb_open = 1'b0;
  endtask

  task automatic ingress_beat(input logic [2:0] user, input logic last, input logic [255:0] data);
    if (user[2]) begin
      if (sb_open) begin
        count_truncated++;
        close_vector();
      end
      if (!core_enable && last_beat_cycle != cycle - 1)
        fail("a first beat was taken while CTRL.enable is 0, not right behind a last beat");
      if (cfg_unsettled)
        fail("bench sequencing: a vector opened while a configuration change was on its way");
      sb_open = 1'b1;
      sb_discarding = 1'b0;
      sb_operation = user[0];
      sb_count = 0;
      sb_max_entries = core_max_entries;
      sb_tag = core_tag;
      sb_sequence = 8'(next_sequence);
      next_sequence++;
      vectors_opened++;
    end else if (!sb_open && !sb_discarding) begin
      count_discarded_beats++;
      return;
    end
    if (sb_discarding) begin
      if (last)
        sb_discarding = 1'b0;
      return;
    end
    for (int half = 0; half < 2; half++) begin
      if (half == 1 && last && !user[1])
        break;
      if (sb_count == 256) begin
        count_overlong++;
        close_vector();
        sb_discarding = !last;
        return;
      end
      sb_address[sb_count] = data[128 * half + 64 +: 48];
      sb_data[sb_count] = data[128 * half +: 64];
      sb_count++;
    end
    if (last)
      close_vector();
  endtask

  // DIRECTED CASES FROM THE MODEL
  logic [259:0] file_beats[0:2047];
  logic [257:0] file_words[0:2047];
  logic [31:0] file_counts[0:7];
  bit file_compare = 1'b0;
  int file_word_next = 0;

  // CORE MONITOR
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_checking = 1'b0;
  bit prev_tx_valid = 1'b0;
  bit prev_tx_ready = 1'b0;
  bit prev_in_reset = 1'b1;
  logic [257:0] prev_tx_word = '0;
  bit tx_in_packet = 1'b0;
  bit fresh_header_due = 1'b0;
  int cut_packets = 0;
  int cut_vectors = 0;
  longint last_progress = 0;
  longint first_valid_cycle = -1;
  longint first_ready_cycle = -1;
  bit tx_taken = 1'b0;
  int words_taken = 0;

  task automatic check_word();
    word_t want;
    logic [257:0] seen;
    seen = {tx_tuser, tx_tlast, tx_tdata};
    if (fresh_header_due && !tx_tuser[0])
      fail($sformatf("the first word after a core reset is no header: %064h", tx_tdata));
    fresh_header_due = 1'b0;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected word user %0d last %0d %064h", tx_tuser, tx_tlast, tx_tdata));
    end else begin
      want = expect_queue.pop_front();
      if (seen !== {want.user, want.last, want.data})
        fail($sformatf("word %0d: expected user %0d last %0d %064h, seen user %0d last %0d %064h",
                       words_taken, want.user, want.last, want.data, tx_tuser, tx_tlast, tx_tdata));
      if (want.vector_end) begin
        count_vectors++;
        vector_end_cycles.push_back(cycle);
      end
    end
    if (file_compare) begin
      if (file_word_next + 1 > int'(file_words[0]))
        fail("the model's cases hold no more words");
      else if (seen !== file_words[file_word_next + 1])
        fail($sformatf("model word %0d: expected %065h, seen %065h", file_word_next, file_words[file_word_next + 1], seen));
      file_word_next++;
    end
    if (tx_tlast)
      count_packets++;
    tx_in_packet = !tx_tlast;
    words_taken++;
  endtask

  task automatic core_reset_taken();
    if (tx_in_packet)
      cut_packets++;
    if (sb_open || expect_queue.size() > 0)
      cut_vectors++;
    tx_in_packet = 1'b0;
    fresh_header_due = 1'b1;
    expect_queue.delete();
    sb_open = 1'b0;
    sb_discarding = 1'b0;
    next_sequence = 0;
    count_overlong = 0;
    count_truncated = 0;
    count_elements = 0;
    count_vectors = 0;
    count_packets = 0;
    core_max_entries = ring_ctrl[13:8];
    core_tag = ring_tag[7:0];
    core_enable = ring_ctrl[0];
  endtask

  // Outputs change only at clock edges, the reset's fall included.
  logic [259:0] core_outputs_mid = '0;
  logic [17:0] ring_outputs_mid = '0;

  always @(negedge clk)
    core_outputs_mid = {host_tready, tx_tvalid, tx_tlast, tx_tuser, tx_tdata};

  always @(negedge ring_clk)
    ring_outputs_mid = {ring_out_valid, ring_out_sof, ring_out_data};

  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    if (core_checking && {host_tready, tx_tvalid, tx_tlast, tx_tuser, tx_tdata} !== core_outputs_mid)
      fail($sformatf("host_tready or tx_* changed between clock edges, rst_n %0d, changed bits %065h", rst_n,
                     {host_tready, tx_tvalid, tx_tlast, tx_tuser, tx_tdata} ^ core_outputs_mid));
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end
    host_taken = host_tvalid && host_tready;
    tx_taken = tx_tvalid && tx_tready;
    in_reset = !rst_n;

    if (core_low_edges == 3) begin
      core_reset_taken();
      core_checking = 1'b1;
    end
    if (core_high_edges == 1) begin
      core_max_entries = ring_ctrl[13:8];
      core_tag = ring_tag[7:0];
      core_enable = ring_ctrl[0];
    end

    if (core_checking) begin
      if ($isunknown({host_tready, tx_tvalid}))
        fail("host_tready or tx_tvalid is unknown");
      if (tx_tvalid === 1'b1 && $isunknown({tx_tdata, tx_tlast, tx_tuser}))
        fail("tx word is unknown while valid");
      if (core_low_edges >= 3) begin
        if (host_tready !== 1'b0)
          fail("host_tready is high in a core reset");
        if (tx_tvalid !== 1'b0)
          fail("tx_tvalid is high in a core reset");
      end
      if (rst_n && core_high_edges <= 8 && host_tready !== 1'b0)
        fail($sformatf("host_tready is high %0d cycles after the core reset ends, before the configuration can have arrived",
                       core_high_edges));
      if (tx_tvalid !== 1'b1 && (tx_tdata !== '0 || tx_tlast !== 1'b0 || tx_tuser !== 1'b0))
        fail("tx_tdata, tx_tlast or tx_tuser is not zero while tx_tvalid is low");
      if (prev_tx_valid && !prev_tx_ready && !in_reset && !prev_in_reset) begin
        if (tx_tvalid !== 1'b1)
          fail("tx_tvalid fell before the word was taken");
        else if ({tx_tuser, tx_tlast, tx_tdata} !== prev_tx_word)
          fail("the tx word changed while it waited for tx_tready");
      end
      if (host_taken) begin
        ingress_beat(host_tuser, host_tlast, host_tdata);
        if (host_tlast)
          last_beat_cycle = cycle;
        if (host_tlast || host_tuser[2])
          boundary_cycle = cycle;
      end
      if (tx_taken)
        check_word();
      if (host_taken || tx_taken || (expect_queue.size() == 0 && host_queue.size() == 0))
        last_progress = cycle;
      if (cycle - last_progress > 6000) begin
        fail($sformatf("no progress for 6000 cycles, %0d words and %0d beats waiting", expect_queue.size(), host_queue.size()));
        last_progress = cycle;
      end
      if (first_valid_cycle < 0 && host_tvalid)
        first_valid_cycle = cycle;
      if (first_ready_cycle < 0 && host_tready === 1'b1)
        first_ready_cycle = cycle;
    end
    prev_tx_valid = tx_tvalid;
    prev_tx_ready = tx_tready;
    prev_tx_word = {tx_tuser, tx_tlast, tx_tdata};
    prev_in_reset = in_reset;
  end

  // FIRST BEAT THAT MUST WAIT
  // A test sets ready_guard while the engine is disabled or both slots are busy. From the second cycle after a
  // last or first beat is taken, host_tready must stay low then. At a falling edge host_tready shows what the
  // next rising edge samples.
  bit ready_guard = 1'b0;
  longint guard_from = 0;
  string guard_case = "";
  bit guard_hit = 1'b0;
  int guard_cases = 0;

  always @(negedge clk) begin
    if (ready_guard && !guard_hit && boundary_cycle >= guard_from && cycle >= boundary_cycle + 1 &&
        host_tready === 1'b1) begin
      guard_hit = 1'b1;
      fail($sformatf("%s: host_tready is high in cycle n+%0d after a last or first beat taken in cycle n, while a first beat must wait",
                     guard_case, cycle + 1 - boundary_cycle));
    end
  end

  task automatic arm_guard(input string what);
    guard_case = what;
    guard_from = cycle + 1;
    guard_hit = 1'b0;
    guard_cases++;
    ready_guard = 1'b1;
  endtask

  // RING DRIVER
  typedef struct packed {
    logic valid;
    logic sof;
    logic [15:0] data;
    logic [15:0] frame;
  } flit_t;

  flit_t ring_queue[$];
  logic [15:0] ring_in_frame = '0;
  int ring_next_frame = 1;
  bit ring_done[RING_FRAMES];
  logic [31:0] ring_result[RING_FRAMES];

  always @(negedge ring_clk) begin
    flit_t flit;
    if (ring_queue.size() > 0) begin
      flit = ring_queue.pop_front();
      ring_in_valid = flit.valid;
      ring_in_sof = flit.sof && flit.valid;
      ring_in_data = flit.valid ? flit.data : 16'($urandom);
      ring_in_frame = flit.frame;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = 16'($urandom);
      ring_in_frame = '0;
    end
  end

  // RING MONITOR
  // The node's rules, flit by flit: what leaves one ring_clk cycle after each flit is sampled.
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_checking = 1'b0;
  bit ring_synced = 1'b0;
  int ring_position = 0;
  logic [1:0] ring_command;
  bit ring_perform = 1'b0;
  logic [7:0] ring_register;
  logic [15:0] ring_low_half;
  logic [15:0] ring_frame_id;
  bit expect_masked = 1'b1;
  logic expect_valid = 1'b0;
  logic expect_sof = 1'b0;
  logic [15:0] expect_data = '0;
  bit expect_data_free = 1'b0;
  int capture_half = 0;
  logic [15:0] capture_frame = '0;
  int ring_flits_out = 0;

  function automatic logic [31:0] register_value(input logic [7:0] number, output bit known);
    known = 1'b1;
    case (number)
      8'd0: return ID_VALUE;
      8'd1: return ring_ctrl & CTRL_BITS;
      8'd2: return ring_tag & 32'hFF;
      8'd3, 8'd4, 8'd5, 8'd6: begin
        known = 1'b0;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  task automatic ring_write_effect(input logic [7:0] number, input logic [31:0] value);
    case (number)
      8'd1: ring_ctrl = value & CTRL_BITS;
      8'd2: ring_tag = value & 32'hFF;
      default: ;
    endcase
  endtask

  always @(posedge ring_clk) begin
    bit node_reset;
    bit known;
    logic [31:0] value;
    ring_cycle++;
    if (ring_checking && {ring_out_valid, ring_out_sof, ring_out_data} !== ring_outputs_mid)
      fail("ring_out_* changed between clock edges");
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end

    // output of the flit sampled one edge ago
    if (ring_checking) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_out_valid !== 1'b1 && (ring_out_data !== '0 || ring_out_sof !== 1'b0))
        fail($sformatf("ring_out_data %04h or ring_out_sof %0d not zero while ring_out_valid is low", ring_out_data,
                       ring_out_sof));
      if (!expect_masked) begin
        if (ring_out_valid !== expect_valid || (expect_valid && ring_out_sof !== expect_sof))
          fail($sformatf("ring out: expected valid %0d sof %0d, seen valid %0d sof %0d", expect_valid, expect_sof,
                         ring_out_valid, ring_out_sof));
        else if (expect_valid && !expect_data_free && ring_out_data !== expect_data)
          fail($sformatf("ring out: expected flit %04h, seen %04h", expect_data, ring_out_data));
        if (ring_out_valid === 1'b1)
          ring_flits_out++;
      end
      if (capture_half == 1)
        ring_result[capture_frame % RING_FRAMES][15:0] = ring_out_data;
      if (capture_half == 2) begin
        ring_result[capture_frame % RING_FRAMES][31:16] = ring_out_data;
        ring_done[capture_frame % RING_FRAMES] = 1'b1;
      end
    end
    capture_half = 0;

    // reset of the node, with the synchronizer's two edges either way
    node_reset = !ring_rst_n || ring_high_edges <= 2;
    if (ring_low_edges == 2) begin
      ring_checking = 1'b1;
      ring_ctrl = CTRL_DEFAULT;
      ring_tag = 32'h0;
    end
    expect_masked = (ring_low_edges == 1) || !ring_checking;
    expect_valid = 1'b0;
    expect_sof = 1'b0;
    expect_data = '0;
    expect_data_free = 1'b0;
    if (node_reset) begin
      ring_synced = 1'b0;
      ring_perform = 1'b0;
    end else if (ring_in_valid && (ring_in_sof || ring_synced)) begin
      expect_valid = 1'b1;
      expect_sof = ring_in_sof;
      expect_data = ring_in_data;
      if (ring_in_sof) begin
        ring_synced = 1'b1;
        ring_position = 0;
        ring_frame_id = ring_in_frame;
        ring_command = ring_in_data[15:14];
        ring_perform = 1'b0;
        if (!ring_in_data[13] && (ring_in_data[15:14] == 2'd1 || ring_in_data[15:14] == 2'd2)) begin
          if (ring_in_data[7:0] != 8'd0)
            expect_data[7:0] = ring_in_data[7:0] - 8'd1;
          else begin
            expect_data[13] = 1'b1;
            ring_perform = 1'b1;
          end
        end
      end else begin
        ring_position++;
      end
      case (ring_position)
        1: ring_register = ring_in_data[7:0];
        2: begin
          ring_low_half = ring_in_data;
          if (ring_perform && ring_command == 2'd2) begin
            value = register_value(ring_register, known);
            expect_data = value[15:0];
            expect_data_free = !known;
          end
          capture_half = 1;
          capture_frame = ring_frame_id;
        end
        3: begin
          if (ring_perform && ring_command == 2'd2) begin
            value = register_value(ring_register, known);
            expect_data = value[31:16];
            expect_data_free = !known;
          end
          if (ring_perform && ring_command == 2'd1)
            ring_write_effect(ring_register, {ring_in_data, ring_low_half});
          capture_half = 2;
          capture_frame = ring_frame_id;
        end
        default: ;
      endcase
    end
  end

  // RING ACCESS
  task automatic push_frame(input logic [15:0] head, input logic [15:0] second, input logic [31:0] value, input bit gaps,
                            output int id);
    logic [15:0] flits[4];
    id = ring_next_frame;
    ring_next_frame = (ring_next_frame % 60000) + 1;
    ring_done[id % RING_FRAMES] = 1'b0;
    flits[0] = head;
    flits[1] = second;
    flits[2] = value[15:0];
    flits[3] = value[31:16];
    for (int i = 0; i < 4; i++) begin
      if (gaps)
        repeat ($urandom_range(3) == 0 ? $urandom_range(3, 1) : 0)
          ring_queue.push_back('{valid: 1'b0, sof: 1'b0, data: 16'h0, frame: 16'(id)});
      ring_queue.push_back('{valid: 1'b1, sof: (i == 0), data: flits[i], frame: 16'(id)});
    end
  endtask

  task automatic wait_frame(input int id, output logic [31:0] result);
    int waited;
    waited = 0;
    while (!ring_done[id % RING_FRAMES]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring frame %0d did not come back", id));
        result = 'x;
        return;
      end
    end
    result = ring_result[id % RING_FRAMES];
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [7:0] hop, input logic [7:0] number,
                             input logic [31:0] value, output logic [31:0] result);
    int id;
    push_frame({command, 1'b0, 5'b0, hop}, {8'h0, number}, value, 1'b1, id);
    wait_frame(id, result);
  endtask

  task automatic ring_write(input logic [7:0] number, input logic [31:0] value);
    logic [31:0] result;
    ring_access(2'd1, 8'd0, number, value, result);
  endtask

  task automatic ring_read(input logic [7:0] number, output logic [31:0] value);
    ring_access(2'd2, 8'd0, number, 32'h0, value);
  endtask

  task automatic expect_register(input logic [7:0] number, input logic [31:0] want, input string what);
    logic [31:0] value;
    ring_read(number, value);
    if (value !== want)
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, number, value, want));
  endtask

  // Settles the core's copy of the configuration: the ring side offers it after the write.
  task automatic write_config(input logic [7:0] number, input logic [31:0] value);
    cfg_unsettled = 1'b1;
    ring_write(number, value);
    repeat (SETTLE_WAIT) @(negedge ring_clk);
    @(negedge clk);
    core_max_entries = ring_ctrl[13:8];
    core_tag = ring_tag[7:0];
    core_enable = ring_ctrl[0];
    cfg_unsettled = 1'b0;
  endtask

  // Harmless traffic for this node and the next: reads here, anything with a hop count or done.
  bit ring_noise = 1'b0;

  always @(negedge ring_clk) begin
    int id;
    int kind;
    bit gaps;
    if (ring_noise && ring_queue.size() <= 1 && $urandom_range(3) != 0) begin
      kind = $urandom_range(5);
      gaps = ($urandom_range(1) == 0);
      case (kind)
        0: push_frame({2'd2, 1'b0, 5'b0, 8'd0}, {8'h0, 8'($urandom_range(8))}, $urandom, gaps, id);
        1: push_frame({2'd1, 1'b0, 5'b0, 8'd1}, {8'h0, 8'($urandom_range(3))}, $urandom, gaps, id);
        2: push_frame({2'd2, 1'b0, 5'b0, 8'($urandom_range(255, 1))}, {8'h0, 8'($urandom_range(6))}, $urandom, gaps, id);
        3: push_frame({2'($urandom_range(2, 1)), 1'b1, 5'b0, 8'($urandom_range(2))}, {8'h0, 8'($urandom_range(3))}, $urandom,
                      gaps, id);
        4: push_frame({($urandom_range(1) == 0) ? 2'd0 : 2'd3, 1'b0, 5'b0, 8'($urandom_range(2))}, {8'h0, 8'($urandom_range(3))},
                      $urandom, gaps, id);
        default: push_frame({2'd1, 1'b0, 5'b0, 8'd0}, {8'h0, (($urandom_range(1) == 0) ? 8'd0 : 8'd9)}, $urandom, gaps, id);
      endcase
    end
  end

  // VECTOR GENERATION
  logic [47:0] gen_address[$];
  logic [63:0] gen_data[$];
  logic [26:0] pairs[8];
  logic [20:0] windows[8];

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic new_pairs();
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {16'($urandom), 11'($urandom)};
      windows[i] = 21'($urandom_range(2 ** 21 - 2048)) & ~21'h7;
    end
  endtask

  task automatic gen_clear();
    gen_address.delete();
    gen_data.delete();
  endtask

  task automatic gen_paged(input int count, input int pair_count, input int slots);
    gen_clear();
    for (int i = 0; i < count; i++) begin
      int p;
      p = $urandom_range(pair_count - 1);
      gen_address.push_back({pairs[p], windows[p] + 21'(8 * $urandom_range(slots - 1))});
      gen_data.push_back(random64());
    end
  endtask

  task automatic gen_scattered(input int count);
    logic [15:0] node;
    node = 16'($urandom);
    gen_clear();
    for (int i = 0; i < count; i++) begin
      gen_address.push_back({node + 16'(i), 11'($urandom), 21'($urandom)});
      gen_data.push_back(random64());
    end
  endtask

  task automatic gen_same(input int count);
    logic [47:0] address;
    address = {16'($urandom), 32'($urandom)};
    gen_clear();
    for (int i = 0; i < count; i++) begin
      gen_address.push_back(address);
      gen_data.push_back((i % 3 == 0) ? ~64'(i) : random64());
    end
  endtask

  // Ascending or descending addresses on one page, with element k and k+1 sharing an address wherever
  // k+1 starts a run of eight, so that the pair is split over run banks.
  task automatic gen_boundaries(input int count, input bit descending, input int width);
    logic [47:0] base;
    logic [47:0] address;
    base = {pairs[0], 21'h0};
    gen_clear();
    address = descending ? base + 48'h1F_0000 : base;
    for (int i = 0; i < count; i++) begin
      if (i > 0 && (i % width) != 0)
        address = descending ? address - 48'd8 : address + 48'd8;
      gen_address.push_back(address);
      gen_data.push_back(random64());
    end
  endtask

  // Addresses and data at the ends of their ranges, where records meet the all-ones padding.
  task automatic gen_extremes(input int count);
    logic [47:0] addresses[6];
    logic [63:0] values[3];
    addresses = '{48'hFFFF_FFFF_FFFF, 48'h0, 48'hFFFF_FFE0_0000, 48'h0000_001F_FFFF, 48'hFFFF_FFFF_FFF8, 48'h0000_0020_0000};
    values = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0, 64'h8000_0000_0000_0001};
    gen_clear();
    for (int i = 0; i < count; i++) begin
      gen_address.push_back($urandom_range(3) == 0 ? {16'hFFFF, 11'h7FF, 21'($urandom)} : addresses[$urandom_range(5)]);
      gen_data.push_back($urandom_range(1) == 0 ? values[$urandom_range(2)] : random64());
    end
    if (count > 1)
      gen_address[count - 1] = 48'hFFFF_FFFF_FFFF;
  endtask

  // Runs of given lengths, each on a page of its own with distinct offsets, shuffled.
  task automatic gen_runs(input int lengths[$]);
    logic [26:0] page;
    page = {16'($urandom), 11'h0};
    gen_clear();
    foreach (lengths[r]) begin
      for (int i = 0; i < lengths[r]; i++) begin
        gen_address.push_back({page + 27'(r), 21'(24 * i + $urandom_range(7))});
        gen_data.push_back(random64());
      end
    end
    gen_address.shuffle();
  endtask

  task automatic gen_random(input int count);
    gen_clear();
    for (int i = 0; i < count; i++) begin
      int p;
      p = $urandom_range(7);
      case ($urandom_range(3))
        0: gen_address.push_back({16'($urandom), 32'($urandom)});
        1: gen_address.push_back({pairs[p], 21'($urandom)});
        default: gen_address.push_back({pairs[p], windows[p] + 21'(8 * $urandom_range(31))});
      endcase
      gen_data.push_back(random64());
    end
  endtask

  // Beats for the generated elements. The operation on later beats, the upper-valid bit on beats before
  // the last, the reserved bits and an unused upper half carry noise, which the port must ignore.
  task automatic push_vector(input logic operation, input bit first_marker = 1'b1, input bit last_marker = 1'b1);
    int count;
    beat_t beat;
    count = gen_address.size();
    for (int i = 0; i < count; i += 2) begin
      bit upper;
      bit first;
      bit last;
      upper = (i + 1 < count);
      first = first_marker && i == 0;
      last = last_marker && i + 2 >= count;
      beat.data = {8{$urandom}};
      beat.data[63:0] = gen_data[i];
      beat.data[111:64] = gen_address[i];
      if (upper) begin
        beat.data[191:128] = gen_data[i + 1];
        beat.data[239:192] = gen_address[i + 1];
      end
      beat.user[0] = first ? operation : 1'($urandom);
      beat.user[1] = last ? upper : 1'($urandom);
      beat.user[2] = first;
      beat.last = last;
      host_queue.push_back(beat);
    end
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(input int limit = 200000);
    int waited;
    waited = 0;
    while (host_queue.size() > 0 || host_tvalid || expect_queue.size() > 0 || sb_open) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d beats and %0d words waiting, vector open %0d", limit,
                       host_queue.size(), expect_queue.size(), sb_open));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // RESETS
  task automatic off_edge_clk();
    @(negedge clk);
    #(period_ns * (0.1 + 0.05 * $urandom_range(5)));
  endtask

  task automatic off_edge_ring();
    @(negedge ring_clk);
    #(0.3 + 0.1 * $urandom_range(15));
  endtask

  task automatic core_reset(input int length);
    off_edge_clk();
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    off_edge_clk();
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    off_edge_ring();
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    off_edge_clk();
    rst_n = 1'b1;
    wait_cycles(100);
  endtask

  // COUNTERS AND STATUS
  task automatic check_counters(input string what);
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_register(8'd4, 32'(count_vectors), {what, ", VECTORS"});
    expect_register(8'd5, 32'(count_packets), {what, ", PACKETS"});
    expect_register(8'd6, 32'(count_elements), {what, ", ELEMENTS"});
  endtask

  // WAKE FROM IDLE
  task automatic check_wake(input string what);
    longint valid_at;
    longint ready_at;
    wait_drained();
    wait_cycles(60 + $urandom_range(200));
    if (host_tready !== 1'b0)
      fail({what, ": host_tready is high on an idle engine"});
    first_valid_cycle = -1;
    first_ready_cycle = -1;
    gen_paged(2 * $urandom_range(8, 1), 2, 64);
    push_vector(1'($urandom));
    while (first_ready_cycle < 0 && cycle < first_valid_cycle + 100 || first_valid_cycle < 0)
      @(negedge clk);
    valid_at = first_valid_cycle;
    ready_at = first_ready_cycle;
    if (ready_at - valid_at != 2)
      fail($sformatf("%s: host_tready rose %0d cycles after host_tvalid on an idle engine, not 2", what, ready_at - valid_at));
  endtask

  // TESTS
  task automatic run_stream(input int vectors, input bit scattered, output real mean);
    int skip;
    new_pairs();
    for (int v = 0; v < vectors; v++) begin
      if (scattered)
        gen_scattered(256);
      else
        gen_paged(256, 8, 128);
      push_vector(1'(v % 2));
    end
    wait_drained();
    skip = 2;
    if (vector_end_cycles.size() < skip + 2) begin
      fail("too few vectors for a rate");
      mean = 0.0;
    end else begin
      mean = real'(vector_end_cycles[vector_end_cycles.size() - 1] - vector_end_cycles[skip])
             / real'(vector_end_cycles.size() - 1 - skip);
    end
  endtask

  task automatic test_workload();
    real mean;
    ready_mode = 0;
    run_stream(24, 1'b0, mean);
    $display("FIGURE vector_cycles %0.1f", mean);
    check_counters("after the workload");
  endtask

  task automatic test_scattered();
    real mean;
    ready_mode = 0;
    run_stream(12, 1'b1, mean);
    $display("FIGURE scattered_cycles %0.1f", mean);
    check_counters("after the scattered vectors");
  endtask

  task automatic test_sizes();
    int sizes[9] = '{1, 7, 8, 9, 63, 64, 65, 255, 256};
    new_pairs();
    check_wake("wake after power-up");
    foreach (sizes[i]) begin
      gen_paged(sizes[i], 8, 64);
      push_vector(1'($urandom));
    end
    host_gap_percent = 20;
    foreach (sizes[i]) begin
      gen_paged(sizes[i], 1 + $urandom_range(7), 16);
      push_vector(1'($urandom));
      if ($urandom_range(1) == 0)
        wait_drained();
    end
    host_gap_percent = 0;
    for (int i = 0; i < 12; i++) begin
      gen_random(1 + $urandom_range(255));
      push_vector(1'($urandom));
    end
    wait_drained();
    check_counters("after the sizes");

    // runs at the packet and body-word limits
    gen_runs('{45, 46, 90, 1, 2, 3, 4});
    push_vector(1'b0);
    gen_runs('{44, 47, 89, 91});
    push_vector(1'b1);
    gen_runs('{135, 121});
    push_vector(1'b0);
    wait_drained();

    // the sequence number wraps after 256 vectors
    for (int i = 0; i < 270; i++) begin
      gen_paged(1 + $urandom_range(3), 2, 4);
      push_vector(1'($urandom));
    end
    wait_drained();
    if (next_sequence < 300)
      fail("bench: too few vectors to wrap the sequence number");
    check_counters("after the short vectors");
  endtask

  task automatic test_duplicates();
    new_pairs();
    check_wake("wake after power-up");
    gen_same(256);
    push_vector(1'b0);
    gen_same(256);
    push_vector(1'b1);
    gen_same(64);
    push_vector(1'b1);
    gen_same(9);
    push_vector(1'b0);
    for (int width = 8; width <= 64; width *= 2) begin
      gen_boundaries(256, 1'b0, width);
      push_vector(1'b0);
      gen_boundaries(256, 1'b1, width);
      push_vector(1'b1);
    end
    gen_boundaries(256, 1'b0, 128);
    push_vector(1'b0);
    gen_boundaries(200, 1'b1, 16);
    push_vector(1'b0);
    gen_paged(256, 1, 256);
    push_vector(1'b1);
    gen_paged(256, 2, 256);
    push_vector(1'b0);
    wait_drained();
    check_counters("after the duplicates");

    // operations alternate between short vectors back to back
    for (int i = 0; i < 40; i++) begin
      gen_paged(2 + $urandom_range(78), 2, 6);
      push_vector(1'(i));
    end
    wait_drained();

    // the highest address, alone, duplicated and as the last element
    for (int i = 0; i < 6; i++) begin
      gen_extremes(i < 2 ? 256 : 1 + $urandom_range(255));
      push_vector(1'(i));
    end
    gen_same(256);
    for (int i = 0; i < 256; i++)
      gen_address[i] = 48'hFFFF_FFFF_FFFF;
    push_vector(1'b0);
    gen_same(255);
    for (int i = 0; i < 255; i++)
      gen_address[i] = 48'hFFFF_FFFF_FFFF;
    push_vector(1'b1);
    gen_extremes(8);
    push_vector(1'b0);
    gen_extremes(9);
    push_vector(1'b1);
    wait_drained();
    check_counters("after the extreme addresses");
  endtask

  task automatic test_backpressure();
    new_pairs();
    ready_mode = 2;
    ready_percent = 50;
    host_gap_percent = 25;
    host_pause_permille = 10;
    for (int v = 0; v < 10; v++) begin
      case (v % 3)
        0: gen_scattered(128 + $urandom_range(128));
        1: gen_paged(256, 8, 128);
        default: gen_random(1 + $urandom_range(255));
      endcase
      push_vector(1'($urandom));
    end
    wait_cycles(1500);
    ready_mode = 3;
    tx_tready = 1'b0;
    wait_cycles(1200);
    ready_mode = 1;
    ready_percent = 20;
    wait_drained();
    ready_mode = 0;
    host_gap_percent = 0;
    host_pause_permille = 0;
    check_counters("after back-pressure");

    // a vector of one-entry packets held in pack while short vectors follow it
    ready_mode = 1;
    ready_percent = 30;
    for (int r = 0; r < 16; r++) begin
      gen_scattered(100 + $urandom_range(150));
      push_vector(1'b0);
      for (int v = 0; v < 3; v++) begin
        gen_paged(2 + $urandom_range(40), 8, 64);
        push_vector(1'($urandom));
      end
    end
    wait_drained();
    ready_mode = 0;
    check_counters("after short vectors behind a long one");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int opened_before;
    opened_before = vectors_opened;
    new_pairs();

    // tx held mid-packet, host mid-vector
    ready_mode = 1;
    ready_percent = 30;
    for (int v = 0; v < 4; v++) begin
      gen_paged(256, 8, 128);
      push_vector(1'($urandom));
    end
    while (!(vectors_opened - opened_before >= 3 && sb_open))
      @(negedge clk);
    host_hold = 1'b1;
    while (!tx_in_packet)
      @(negedge clk);
    ready_mode = 3;
    tx_tready = 1'b0;
    wait_cycles(3);
    off_edge_clk();
    rst_n = 1'b0;
    host_hold = 1'b0;
    repeat (2) @(negedge clk);
    tx_tready = 1'b1;
    ring_read(8'd0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read during a core reset gives %08h", value));
    off_edge_clk();
    rst_n = 1'b1;
    if (cut_packets != 1)
      fail("the core reset did not cut a packet on tx");
    while (host_queue.size() > 0 && host_queue[0].user[2] == 1'b0)
      @(negedge clk);
    if (count_discarded_beats == 0)
      fail("no beat of the cut vector was offered after the reset");
    ready_mode = 0;
    wait_drained();
    check_counters("after the first core reset");

    // resets at random points of busy traffic
    ready_mode = 1;
    ready_percent = 70;
    for (int r = 0; r < 3; r++) begin
      for (int v = 0; v < 4; v++) begin
        gen_random(1 + $urandom_range(255));
        push_vector(1'($urandom));
      end
      wait_cycles(200 + $urandom_range(900));
      core_reset(4 + $urandom_range(6));
    end
    ready_mode = 0;
    wait_drained();

    // a first beat waiting from the first cycle after the reset
    core_reset(5);
    gen_paged(32, 4, 16);
    push_vector(1'b1);
    wait_drained();

    // counter reads during a long core reset return the last snapshot
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    begin
      int vectors_before;
      vectors_before = count_vectors;
      off_edge_clk();
      rst_n = 1'b0;
      repeat (80) @(negedge ring_clk);
      expect_register(8'd4, 32'(vectors_before), "VECTORS during a core reset");
      off_edge_clk();
      rst_n = 1'b1;
    end
    check_counters("after a long core reset");

    // the host idle and a reset during the wait for a slot
    core_reset(4);
    wait_cycles(100);
    for (int v = 0; v < 4; v++) begin
      gen_paged(256, 8, 128);
      push_vector(1'($urandom));
    end
    wait_cycles(300);
    core_reset(7);
    wait_drained();
    check_counters("after the last core reset");
  endtask

  task automatic test_ring_reset();
    int id;
    logic [31:0] value;
    int opened_before;
    opened_before = vectors_opened;
    new_pairs();
    ring_noise = 1'b1;

    // non-default configuration, then vectors open while the ring resets
    write_config(8'd2, 32'h0000_00C3);
    write_config(8'd1, 32'h0000_0A01);
    for (int v = 0; v < 3; v++) begin
      gen_paged(256, 8, 128);
      push_vector(1'($urandom));
    end
    host_hold = 1'b0;
    while (!(vectors_opened - opened_before >= 3 && sb_open && host_queue.size() > 10))
      @(negedge clk);
    host_hold = 1'b1;
    cfg_unsettled = 1'b1;

    // reset after the second flit of a frame for this node
    ring_noise = 1'b0;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    push_frame({2'd2, 1'b0, 5'b0, 8'd0}, 16'd0, 32'h0, 1'b0, id);
    @(negedge ring_clk);
    @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;

    // rest of the cut frame and a frame for the next node, both without a start
    ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'h1234, frame: 16'(id)});
    ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: {2'd1, 1'b0, 5'b0, 8'd1}, frame: 16'(id)});
    ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'h0002, frame: 16'(id)});
    repeat (8) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid is high after a ring reset before any frame start");
    expect_register(8'd1, CTRL_DEFAULT, "CTRL after a ring reset");
    expect_register(8'd2, 32'h0, "TAG after a ring reset");
    repeat (SETTLE_WAIT) @(negedge ring_clk);
    @(negedge clk);
    core_max_entries = 6'd45;
    core_tag = 8'h00;
    cfg_unsettled = 1'b0;
    host_hold = 1'b0;
    ring_noise = 1'b1;
    for (int v = 0; v < 2; v++) begin
      gen_paged(256, 8, 128);
      push_vector(1'($urandom));
    end

    // a frame in the first ring cycle after the reset ends
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ring_noise = 1'b0;
    host_hold = 1'b1;
    cfg_unsettled = 1'b1;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    repeat (3) @(negedge ring_clk);
    #1.9;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    push_frame({2'd2, 1'b0, 5'b0, 8'd0}, 16'd0, 32'h0, 1'b0, id);
    wait_frame(id, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after a ring reset gives %08h", value));
    push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_005A, 1'b0, id);
    wait_frame(id, value);
    expect_register(8'd2, 32'h5A, "TAG written right after a ring reset");
    repeat (SETTLE_WAIT) @(negedge ring_clk);
    @(negedge clk);
    core_tag = 8'h5A;
    cfg_unsettled = 1'b0;
    host_hold = 1'b0;
    wait_drained();
    ring_noise = 1'b1;
    write_config(8'd2, 32'h0000_0011);
    gen_paged(256, 8, 128);
    push_vector(1'b1);
    wait_drained();
    ring_noise = 1'b0;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    check_counters("after the ring resets");
    expect_register(8'd3, 32'h0, "STATUS after the ring resets");

    // a ring reset right behind a write, while the write's offer may be crossing to the core
    wait_drained();
    for (int i = 0; i < 4; i++) begin
      int id;
      logic [31:0] value;
      cfg_unsettled = 1'b1;
      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_0033, 1'b0, id);
      wait_frame(id, value);
      repeat (i) @(negedge ring_clk);
      #(0.4 + 0.3 * i);
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      off_edge_ring();
      ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
      write_config(8'd2, 32'h0000_0044 + 32'(i));
      gen_paged(24, 2, 8);
      push_vector(1'($urandom));
      wait_drained();
    end

    // a core reset right behind a write
    for (int i = 0; i < 4; i++) begin
      int id;
      logic [31:0] value;
      cfg_unsettled = 1'b1;
      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_0050 + 32'(i), 1'b0, id);
      wait_frame(id, value);
      repeat (i) @(negedge clk);
      off_edge_clk();
      rst_n = 1'b0;
      repeat (4 + i) @(posedge clk);
      off_edge_clk();
      rst_n = 1'b1;
      cfg_unsettled = 1'b0;
      gen_paged(24, 2, 8);
      push_vector(1'($urandom));
      wait_drained();
    end
    write_config(8'd2, 32'h0);
  endtask

  // ONE DOMAIN HELD IN RESET
  // Every clk cycle: no beat taken, no word sent and no core output unknown.
  task automatic expect_core_closed(input int cycles, input string what);
    int unknown_cycles;
    int ready_cycles;
    unknown_cycles = 0;
    ready_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      if ($isunknown({host_tready, tx_tvalid, tx_tlast, tx_tuser, tx_tdata}))
        unknown_cycles++;
      if (host_tready !== 1'b0 || tx_tvalid !== 1'b0)
        ready_cycles++;
    end
    if (unknown_cycles > 0)
      fail($sformatf("%s: a core output is unknown in %0d of %0d cycles", what, unknown_cycles, cycles));
    if (ready_cycles > 0)
      fail($sformatf("%s: host_tready or tx_tvalid is not low in %0d of %0d cycles", what, ready_cycles, cycles));
  endtask

  // Every ring_clk cycle: nothing forwarded and no ring output unknown.
  task automatic expect_ring_quiet(input int cycles, input string what);
    int unknown_cycles;
    int valid_cycles;
    unknown_cycles = 0;
    valid_cycles = 0;
    repeat (cycles) begin
      @(negedge ring_clk);
      if ($isunknown({ring_out_valid, ring_out_sof, ring_out_data}))
        unknown_cycles++;
      if (ring_out_valid !== 1'b0)
        valid_cycles++;
    end
    if (unknown_cycles > 0)
      fail($sformatf("%s: a ring output is unknown in %0d of %0d cycles", what, unknown_cycles, cycles));
    if (valid_cycles > 0)
      fail($sformatf("%s: ring_out_valid is not low in %0d of %0d cycles", what, valid_cycles, cycles));
  endtask

  task automatic expect_counters_zero(input string what);
    expect_register(8'd4, 32'h0, {what, ", VECTORS"});
    expect_register(8'd5, 32'h0, {what, ", PACKETS"});
    expect_register(8'd6, 32'h0, {what, ", ELEMENTS"});
    expect_register(8'd3, 32'h0, {what, ", STATUS"});
  endtask

  task automatic expect_first_beat(input int ring_cycles, input string what);
    int opened_before;
    int waited;
    opened_before = vectors_opened;
    waited = 0;
    while (vectors_opened == opened_before && waited < ring_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    if (vectors_opened == opened_before)
      fail($sformatf("%s: no vector taken %0d ring_clk cycles later", what, ring_cycles));
  endtask

  // The ring side has never been clocked or reset when the core leaves its first reset.
  task automatic power_up_ring_held();
    ring_clk_running = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    off_edge_clk();
    rst_n = 1'b1;
    new_pairs();
    gen_paged(24, 2, 8);
    push_vector(1'b1);
    expect_core_closed(400, "ring_clk never run, ring reset asserted");

    // ring clock running, ring reset still asserted
    ring_clk_running = 1'b1;
    expect_core_closed(300, "ring_clk running, ring reset asserted");
    off_edge_ring();
    ring_rst_n = 1'b1;
    expect_first_beat(64, "ring reset released");
    wait_drained();
    check_counters("after the ring reset ends");

    // ring_clk stopped after a completed ring reset, then a core reset
    @(negedge ring_clk);
    ring_clk_running = 1'b0;
    core_reset(6);
    gen_paged(40, 3, 16);
    push_vector(1'b0);
    expect_core_closed(400, "ring_clk stopped, core reset ended");
    ring_clk_running = 1'b1;
    expect_first_beat(64, "ring_clk running again");
    wait_drained();
    check_counters("after ring_clk runs again");
  endtask

  // The core has never been clocked or reset when the ring side leaves its first reset.
  task automatic power_up_core_held();
    clk_running = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    off_edge_ring();
    ring_rst_n = 1'b1;

    // flits without a frame start are not forwarded
    for (int i = 0; i < 3; i++)
      ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'(16'h4100 + i), frame: 16'd0});
    expect_ring_quiet(12, "clk never run, ring reset ended");
    expect_register(8'd0, ID_VALUE, "ID, core never clocked");
    expect_counters_zero("core never clocked");
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_counters_zero("core never clocked, a snapshot time later");
    ring_write(8'd2, 32'h0000_0077);
    expect_ring_quiet(4, "clk never run, after a write");

    // core clock running, core reset still asserted
    clk_running = 1'b1;
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_counters_zero("clk running, core reset asserted");
    expect_register(8'd2, 32'h0000_0077, "TAG written while the core was held");

    // the core takes the registers written while it was held
    off_edge_clk();
    rst_n = 1'b1;
    new_pairs();
    gen_paged(64, 4, 16);
    push_vector(1'b1);
    wait_drained();
    check_counters("after the core reset ends");
    expect_register(8'd3, 32'h0, "STATUS after the core reset ends");
  endtask

  task automatic test_config();
    int limits[8] = '{7, 1, 3, 44, 45, 46, 0, 63};
    logic [31:0] value;
    new_pairs();
    ring_noise = 1'b1;
    foreach (limits[i]) begin
      write_config(8'd2, 32'($urandom));
      write_config(8'd1, 32'h0000_0001 | (32'(limits[i]) << 8) | ($urandom & 32'hFFFF_C0FE));
      expect_register(8'd1, 32'h0000_0001 | (32'(limits[i]) << 8), "CTRL after a write");
      gen_paged(256, 1 + $urandom_range(7), 64);
      push_vector(1'($urandom));
      gen_random(1 + $urandom_range(255));
      push_vector(1'($urandom));
      wait_drained();
    end

    // a write while a vector is open takes effect from the next vector
    gen_paged(256, 8, 64);
    push_vector(1'b0);
    host_hold = 1'b0;
    while (!(sb_open && host_queue.size() > 60))
      @(negedge clk);
    host_hold = 1'b1;
    write_config(8'd1, 32'h0000_0201);
    write_config(8'd2, 32'h0000_003C);
    host_hold = 1'b0;
    gen_paged(256, 8, 64);
    push_vector(1'b1);
    wait_drained();

    // configurations that change while earlier vectors are in flight, under back-pressure
    ready_mode = 1;
    ready_percent = 30;
    for (int r = 0; r < 8; r++) begin
      if (r % 2 == 0)
        gen_paged(200, 2, 256);
      else
        gen_scattered(200);
      push_vector(1'(r));
      while (!(sb_open && host_queue.size() > 20))
        @(negedge clk);
      host_hold = 1'b1;
      write_config(8'd1, 32'h0000_0001 | (32'(limits[r]) << 8));
      write_config(8'd2, 32'($urandom));
      host_hold = 1'b0;
      for (int v = 0; v < 3; v++) begin
        gen_paged(2 + $urandom_range(60), 2, 64);
        push_vector(1'($urandom));
      end
      while (host_queue.size() > 0)
        @(negedge clk);
    end
    wait_drained();
    ready_mode = 0;

    // configuration kept across a core reset alone
    write_config(8'd1, 32'h0000_0501);
    write_config(8'd2, 32'h0000_00A5);
    gen_paged(256, 8, 64);
    push_vector(1'b1);
    wait_cycles(150);
    core_reset(6);
    gen_paged(256, 8, 64);
    push_vector(1'b0);
    wait_drained();
    if (vectors_opened == 0 || count_vectors != 1)
      fail("no vector after the core reset");

    // a ring write during a core reset is what the core takes after it
    ring_noise = 1'b0;
    off_edge_clk();
    rst_n = 1'b0;
    cfg_unsettled = 1'b1;
    ring_write(8'd2, 32'h0000_0066);
    ring_write(8'd1, 32'h0000_0B01);
    off_edge_clk();
    rst_n = 1'b1;
    cfg_unsettled = 1'b0;
    gen_paged(256, 8, 64);
    push_vector(1'b1);
    wait_drained();
    ring_read(8'd1, value);
    if (value !== 32'h0000_0B01)
      fail($sformatf("CTRL reads %08h after a write during a core reset", value));
    write_config(8'd1, CTRL_DEFAULT);
    write_config(8'd2, 32'h0);
    check_counters("after the configuration changes");
  endtask

  task automatic test_errors();
    expect_register(8'd0, ID_VALUE, "ID");
    expect_register(8'd3, 32'h0, "STATUS after reset");
    expect_register(8'd7, 32'h0, "unused register 7");
    expect_register(8'd255, 32'h0, "unused register 255");
    ring_write(8'd0, 32'h0);
    ring_write(8'd9, 32'hFFFF_FFFF);
    expect_register(8'd0, ID_VALUE, "ID after a write");
    new_pairs();
    check_wake("wake after power-up");

    // frames back to back: a write and the read after it, in arrival order
    for (int i = 0; i < 4; i++) begin
      int first_id;
      int second_id;
      logic [31:0] value;
      logic [31:0] written;
      written = $urandom;
      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, written, 1'b0, first_id);
      push_frame({2'd2, 1'b0, 5'b0, 8'd0}, 16'd2, $urandom, 1'b0, second_id);
      push_frame({2'd2, 1'b0, 5'b0, 8'd1}, 16'd2, 32'h0, 1'b0, second_id);
      push_frame({2'd2, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0, 1'b0, second_id);
      wait_frame(second_id, value);
      if (value !== (written & 32'hFF))
        fail($sformatf("TAG read right after a write gives %08h, written %08h", value, written));
    end
    ring_write(8'd2, 32'h0);

    // a frame start cuts a frame short: a write cut after its low half is not performed
    begin
      int id;
      logic [31:0] value;
      ring_queue.push_back('{valid: 1'b1, sof: 1'b1, data: {2'd1, 1'b0, 5'b0, 8'd0}, frame: 16'd0});
      ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'd2, frame: 16'd0});
      ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'h00EE, frame: 16'd0});
      ring_queue.push_back('{valid: 1'b1, sof: 1'b1, data: {2'd2, 1'b1, 5'b0, 8'd0}, frame: 16'd0});
      ring_queue.push_back('{valid: 1'b1, sof: 1'b0, data: 16'd2, frame: 16'd0});
      push_frame({2'd2, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0, 1'b0, id);
      wait_frame(id, value);
      if (value !== 32'h0)
        fail($sformatf("a write cut short by a frame start was performed, TAG reads %08h", value));
    end

    // beats without a first marker while no vector is open
    gen_paged(12, 2, 16);
    push_vector(1'b0, 1'b0, 1'b1);
    gen_paged(40, 3, 16);
    push_vector(1'b1);
    wait_drained();
    if (count_discarded_beats != 6)
      fail("the stray beats were not offered");

    // overlong vectors
    gen_paged(300, 8, 64);
    push_vector(1'b0);
    gen_paged(20, 2, 16);
    push_vector(1'b1);
    wait_drained();
    if (count_overlong != 1)
      fail("the overlong vector was not formed");
    check_counters("after an overlong vector");
    expect_register(8'd3, 32'h1, "STATUS after an overlong vector");
    ring_write(8'd4, 32'h0);
    expect_register(8'd4, 32'(count_vectors), "VECTORS after a write");

    // missing tlast: closed by the next first beat
    gen_paged(20, 2, 16);
    push_vector(1'b1, 1'b1, 1'b0);
    gen_paged(1, 1, 16);
    push_vector(1'b0);
    wait_drained();
    check_counters("after a truncated vector");
    expect_register(8'd3, 32'h3, "STATUS after a truncated vector");
    ring_write(8'd3, 32'h1);
    expect_register(8'd3, 32'h2, "STATUS after clearing overlong");
    ring_write(8'd3, 32'h2);
    expect_register(8'd3, 32'h0, "STATUS after clearing truncated");
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_register(8'd3, 32'h0, "STATUS a while after clearing");

    // overlong at each edge: 257 with the upper element invalid, 258, 256 without tlast, 511
    gen_paged(257, 8, 64);
    push_vector(1'b1);
    gen_paged(258, 8, 64);
    push_vector(1'b0);
    gen_paged(256, 8, 64);
    push_vector(1'b1, 1'b1, 1'b0);
    gen_paged(2, 1, 16);
    push_vector(1'b0, 1'b0, 1'b1);
    gen_paged(511, 8, 64);
    push_vector(1'b0);
    gen_paged(256, 8, 64);
    push_vector(1'b1, 1'b1, 1'b0);
    gen_paged(256, 8, 64);
    push_vector(1'b1, 1'b1, 1'b0);
    gen_paged(5, 1, 16);
    push_vector(1'b0);
    wait_drained();
    if (count_overlong != 5 || count_truncated != 3)
      fail($sformatf("bench: %0d overlong and %0d truncated vectors formed", count_overlong, count_truncated));
    check_counters("after the error vectors");
    expect_register(8'd3, 32'h3, "STATUS after the error vectors");
    ring_write(8'd3, 32'hFFFF_FFFF);
    expect_register(8'd3, 32'h0, "STATUS after clearing both");

    // the first snapshot after a ring reset sets no bit
    gen_paged(300, 8, 64);
    push_vector(1'b0);
    wait_drained();
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_register(8'd3, 32'h1, "STATUS before a ring reset");
    off_edge_ring();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    off_edge_ring();
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_register(8'd3, 32'h0, "STATUS right after a ring reset");
    check_counters("after a ring reset");
    expect_register(8'd3, 32'h0, "STATUS after the first snapshots of a ring reset");
    gen_paged(260, 8, 64);
    push_vector(1'b1);
    wait_drained();
    check_counters("after an overlong vector past a ring reset");
    expect_register(8'd3, 32'h1, "STATUS after an overlong vector past a ring reset");
    ring_write(8'd3, 32'h1);

    // a core reset zeroes the counts without setting a bit
    core_reset(5);
    gen_paged(64, 4, 16);
    push_vector(1'b1);
    wait_drained();
    check_counters("after a core reset");
    expect_register(8'd3, 32'h0, "STATUS after a core reset");
  endtask

  task automatic test_wake();
    logic [31:0] value;
    new_pairs();
    for (int i = 0; i < 4; i++)
      check_wake($sformatf("wake %0d", i));
    wait_drained();

    // disabled: the first beat waits
    write_config(8'd1, 32'h0000_2D00);
    wait_cycles(50);
    gen_paged(64, 4, 16);
    push_vector(1'b0);
    repeat (300) begin
      @(negedge clk);
      if (host_tready !== 1'b0) begin
        fail("host_tready is high while CTRL.enable is 0");
        break;
      end
    end

    // The waiting beat may be taken as soon as the write reaches the core, and only enable changes.
    core_enable = 1'b1;
    ring_write(8'd1, 32'h0000_2D01);
    wait_drained();
    check_wake("wake after enable");
    wait_drained();

    // an open vector goes on after enable is cleared, and the next vector waits, although its first beat may be
    // taken right behind the last beat and held
    gen_paged(128, 4, 32);
    push_vector(1'b1);
    gen_paged(16, 2, 8);
    push_vector(1'b0);
    while (!(sb_open && host_queue.size() > 40))
      @(negedge clk);
    host_hold = 1'b1;
    write_config(8'd1, 32'h0000_2D00);
    host_hold = 1'b0;
    while (host_queue.size() > 8)
      @(negedge clk);
    @(negedge clk);
    repeat (300) begin
      @(negedge clk);
      if (host_tready !== 1'b0) begin
        fail("host_tready is high for a vector's beat while CTRL.enable is 0");
        break;
      end
    end

    // A held vector sends nothing until enable is set: any word of it is unexpected here.
    while (expect_queue.size() > 0)
      @(negedge clk);
    wait_cycles(200);
    if (host_tready !== 1'b0)
      fail("host_tready is high while CTRL.enable is 0 after the earlier vectors have left");

    core_enable = 1'b1;
    ring_write(8'd1, 32'h0000_2D01);
    wait_drained();
    ring_read(8'd1, value);
    if (value !== CTRL_DEFAULT)
      fail($sformatf("CTRL reads %08h at the end", value));
    check_counters("after the wake tests");
  endtask

  // FIRST BEAT HELD IN INGRESS
  // Vector B is open when the engine is disabled, and the one-beat vector C directly follows B's last beat, so
  // C's beat is taken and held in ingress. The host then stays idle, so the held beat alone must keep ingress
  // clocked until the enable. In every third round vector D is presented after the enable.
  task automatic held_first(input int round, input bit followed);
    string what;
    int opened_before;
    int vectors_before;
    int tail;
    int waited;
    what = $sformatf("held first beat, round %0d", round);
    opened_before = vectors_opened;
    vectors_before = count_vectors;
    tail = 4 + $urandom_range(20);
    gen_paged(64 + $urandom_range(64), 3, 32);
    push_vector(1'($urandom));
    gen_paged(1 + $urandom_range(1), 1, 16);
    push_vector(1'($urandom));
    while (!(sb_open && host_queue.size() <= tail))
      @(negedge clk);
    host_hold = 1'b1;
    write_config(8'd1, 32'h0000_2D00);
    host_hold = 1'b0;

    // B's remaining beats, then C's beat right behind the last one
    waited = 0;
    while ((host_queue.size() > 0 || host_tvalid) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (host_queue.size() > 0 || host_tvalid || vectors_opened - opened_before != 2) begin
      fail({"bench: ", what, ", C's beat was not taken right behind B's last beat"});
      core_enable = 1'b1;
      ring_write(8'd1, CTRL_DEFAULT);
      wait_drained();
      return;
    end

    // B leaves, C waits
    while (count_vectors == vectors_before)
      @(negedge clk);
    wait_cycles(200 + $urandom_range(600));
    if (count_vectors != vectors_before + 1)
      fail({what, ": vector C left while CTRL.enable is 0"});
    if (host_tready !== 1'b0)
      fail({what, ": host_tready is high while CTRL.enable is 0 and a first beat is held"});

    core_enable = 1'b1;
    ring_write(8'd1, CTRL_DEFAULT);
    if (followed) begin
      wait_cycles($urandom_range(100));
      gen_paged(2 * $urandom_range(8, 1), 2, 16);
      push_vector(1'($urandom));
    end
    waited = 0;
    while (expect_queue.size() > 0 || host_queue.size() > 0 || host_tvalid) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: vector C did not leave within 2000 cycles of CTRL.enable set, %0d words waiting", what,
                       expect_queue.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    check_counters({"after the ", what});
  endtask

  task automatic test_held_first();
    new_pairs();
    wait_drained();
    for (int round = 0; round < 6; round++)
      held_first(round, round % 3 == 2);
  endtask

  task automatic test_directed();
    int beats;
    beat_t beat;
    $readmemh("tests/cases/directed_beats.hex", file_beats);
    $readmemh("tests/cases/directed_words.hex", file_words);
    $readmemh("tests/cases/directed_counts.hex", file_counts);
    beats = int'(file_beats[0]);
    if (beats <= 0 || beats > 2047 || $isunknown(file_words[0])) begin
      fail("the model's cases could not be read");
      return;
    end
    file_compare = 1'b1;
    host_gap_percent = 10;
    for (int i = 1; i <= beats; i++) begin
      beat = file_beats[i];
      host_queue.push_back(beat);
    end
    wait_drained();
    if (file_word_next != int'(file_words[0]))
      fail($sformatf("%0d words seen, the model's cases hold %0d", file_word_next, file_words[0]));
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_register(8'd4, file_counts[1], "VECTORS against the model");
    expect_register(8'd5, file_counts[2], "PACKETS against the model");
    expect_register(8'd6, file_counts[3], "ELEMENTS against the model");
    expect_register(8'd3, {30'h0, file_counts[5] != 0, file_counts[4] != 0}, "STATUS against the model");
    file_compare = 1'b0;
  endtask

  task automatic test_random();
    logic [31:0] value;
    new_pairs();
    check_wake("wake after power-up");
    ring_noise = 1'b1;
    for (int round = 0; round < 16; round++) begin
      if ($urandom_range(1) == 0) begin
        wait_drained();
        write_config(8'd1, 32'h0000_0001 | (32'($urandom_range(63)) << 8));
        write_config(8'd2, 32'($urandom));
      end
      ready_mode = $urandom_range(2);
      ready_percent = 30 + $urandom_range(70);
      host_gap_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
      host_pause_permille = $urandom_range(1) == 0 ? 0 : $urandom_range(20);
      for (int v = 0; v < 4; v++) begin
        case ($urandom_range(5))
          0: gen_scattered(1 + $urandom_range(255));
          1: gen_same(1 + $urandom_range(255));
          5: gen_extremes(1 + $urandom_range(255));
          2: gen_boundaries(1 + $urandom_range(255), 1'($urandom), 8 << $urandom_range(3));
          default: gen_random(1 + $urandom_range(255));
        endcase
        case ((v == 3) ? 9 : $urandom_range(9))
          0: push_vector(1'($urandom), 1'b1, 1'b0);
          1: begin
            gen_paged(257 + $urandom_range(60), 8, 64);
            push_vector(1'($urandom));
          end
          default: push_vector(1'($urandom));
        endcase
      end
    end
    gen_paged(2, 1, 4);
    push_vector(1'b1);
    ready_mode = 0;
    wait_drained();
    host_pause_permille = 0;
    ring_noise = 1'b0;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    check_counters("after the random vectors");
  endtask

  // FIRST BEATS THAT WAIT
  // Beats pushed since offered are taken back, to be offered later.
  task automatic hold_back(input int offered, output beat_t beats[$]);
    beats.delete();
    while (host_queue.size() > offered)
      beats.push_front(host_queue.pop_back());
  endtask

  // Polls just after each rising edge, where cycle already counts that edge.
  task automatic wait_boundary(input longint since, output longint taken);
    while (boundary_cycle < since) begin
      @(posedge clk);
      #0.1;
    end
    taken = boundary_cycle;
  endtask

  // The first of the beats is on the pins in cycle at, or as soon as the host queue is empty after it.
  task automatic offer_at(input longint at, input beat_t beats[$]);
    while (cycle < at - 1) begin
      @(posedge clk);
      #0.1;
    end
    foreach (beats[i])
      host_queue.push_back(beats[i]);
  endtask

  // Vector A of 256 elements on a few pages and vector B directly behind it, so that B's beats arrive while A
  // is merged. The engine is disabled while B is open, and the first beat of vector C is presented delay cycles
  // after the beat that ends B (its last beat, or the end of its discard when it is overlong).
  task automatic wait_disabled(input string what, input int delay, input int length, input int tail, input bit stalls);
    beat_t later[$];
    int opened_before;
    int offered;
    longint ended;
    opened_before = vectors_opened;
    ready_mode = stalls ? 1 : 0;
    ready_percent = 50;
    gen_paged(256, 3, 64);
    push_vector(1'($urandom));
    gen_paged(length, 3, 64);
    push_vector(1'($urandom));
    while (!(vectors_opened - opened_before >= 2 && (sb_open || sb_discarding) && host_queue.size() <= tail))
      @(negedge clk);
    host_hold = 1'b1;
    write_config(8'd1, 32'h0000_0700);
    write_config(8'd2, 32'h0000_0020);
    arm_guard($sformatf("%s, delay %0d, B of %0d elements", what, delay, length));
    offered = host_queue.size();
    gen_paged(64, 2, 32);
    push_vector(1'($urandom));
    hold_back(offered, later);
    host_hold = 1'b0;
    wait_boundary(guard_from, ended);

    // From n+2 on C can only be taken after the re-enable, so it must carry max_entries 45, with TAG 0x20.
    if (delay >= 2)
      core_max_entries = 6'd45;
    offer_at(ended + delay, later);
    wait_cycles(150);
    ready_guard = 1'b0;
    core_enable = 1'b1;
    core_max_entries = 6'd45;
    ring_write(8'd1, CTRL_DEFAULT);
    wait_drained();
    ready_mode = 0;
  endtask

  // Both slots busy: tx_tready held low, vector A of 256 elements each on its own page, which cannot finish, and
  // vector B directly behind it. Kinds: 0 B ends with its last beat, 1 B is overlong and ends with its discard,
  // 2 B has no last beat and C's first beat truncates it, so the wait starts at that beat.
  task automatic wait_busy(input string what, input int delay, input int length, input int kind);
    beat_t later[$];
    int opened_before;
    int offered;
    longint ended;
    opened_before = vectors_opened;
    ready_mode = 3;
    tx_tready = 1'b0;
    gen_scattered(256);
    push_vector(1'($urandom));
    gen_paged(length, 3, 64);
    push_vector(1'($urandom), 1'b1, kind != 2);
    offered = host_queue.size();
    gen_paged(40, 2, 32);
    push_vector(1'($urandom));
    hold_back(offered, later);
    if (kind == 2)
      host_queue.push_back(later.pop_front());
    while (vectors_opened - opened_before < 2) begin
      @(posedge clk);
      #0.1;
    end
    arm_guard($sformatf("%s, delay %0d, B of %0d elements", what, delay, length));
    wait_boundary(guard_from, ended);
    offer_at(ended + delay, later);
    wait_cycles(150);
    ready_guard = 1'b0;
    ready_mode = 0;
    wait_drained();
  endtask

  task automatic test_ready_wait();
    int cases_before;
    new_pairs();
    wait_drained();

    // engine disabled
    for (int i = 0; i < 25; i++)
      wait_disabled("engine disabled", 1 + i, 140 + $urandom_range(60), 8 + $urandom_range(40), i % 2);
    write_config(8'd2, 32'h0);

    // both slots busy
    for (int i = 0; i < 25; i++)
      wait_busy("both slots busy", 1 + i, 140 + $urandom_range(116), 0);

    // After an overlong vector's discard. The beat buffer drains in a long discard, so the discard ends within
    // three beats of element 256, and the engine is disabled early in B so that B's end meets A's merge.
    for (int i = 0; i < 24; i++)
      wait_disabled("overlong, engine disabled", 1 + $urandom_range(24), 257 + $urandom_range(5), 20 + $urandom_range(80),
                    i % 2);
    write_config(8'd2, 32'h0);
    for (int i = 0; i < 24; i++)
      wait_busy("overlong, both slots busy", 1 + $urandom_range(24), 257 + $urandom_range(5), 1);

    // after a first beat that truncates the open vector
    for (int i = 0; i < 25; i++)
      wait_busy("truncating first beat, both slots busy", 1 + i, 20 + $urandom_range(236), 2);

    if (guard_cases < 100)
      fail("bench: too few cases of a first beat that must wait");
    check_counters("after the first beats that waited");
  endtask

  // FIRST BEAT BEHIND A ONE-BEAT VECTOR
  // tx_tready is held low, so vector A, whose elements each lie on a page of their own, cannot finish. The one-beat
  // vector C follows the end of A and takes the second slot. The first beat of vector E is presented gap idle cycles
  // after C and must wait with host_tready low until A has left. Kinds of the end of A: 0 its last beat, 1 no last
  // beat, C truncates A, 2 A is overlong and its discard ends with its last beat, 3 A is overlong and C ends its
  // discard.
  int direct_cases = 0;

  task automatic behind_one_beat(input int kind, input int length, input int gap);
    string endings[4] = '{"ends with its last beat", "is truncated by C", "is overlong, C follows its last beat",
                          "is overlong, C ends its discard"};
    beat_t later[$];
    string what;
    int opened_before;
    int offered;
    longint previous;
    longint taken;
    what = $sformatf("one-beat vector C in the second slot, A of %0d elements %s, E %0d cycles after C", length,
                     endings[kind], gap);
    opened_before = vectors_opened;
    ready_mode = 3;
    tx_tready = 1'b0;
    gen_scattered(length);
    push_vector(1'($urandom), 1'b1, kind == 0 || kind == 2);
    gen_paged(1 + $urandom_range(1), 1, 16);
    push_vector(1'($urandom));
    offered = host_queue.size();
    gen_paged(2 + $urandom_range(62), 2, 32);
    push_vector(1'($urandom));
    hold_back(offered, later);

    // A's beats, then C's beat right behind the last one
    previous = -2;
    while (vectors_opened - opened_before < 2) begin
      if (host_taken)
        previous = cycle;
      @(posedge clk);
      #0.1;
    end
    taken = cycle;
    if (kind == 0 && previous == taken - 1)
      direct_cases++;

    // E waits while A and C hold both slots. C is taken already, so the guard counts from its beat.
    arm_guard(what);
    guard_from = taken;
    offer_at(taken + 1 + gap, later);
    wait_cycles(150);
    if (vectors_opened - opened_before != 2)
      fail({what, ": the first beat of E was taken while A and C hold both slots"});
    ready_guard = 1'b0;
    ready_mode = 0;
    wait_drained();
    if (vectors_opened - opened_before != 3)
      fail({"bench: ", what, ", E was not taken"});
  endtask

  task automatic test_second_slot();
    int sizes[8] = '{169, 170, 193, 194, 217, 218, 241, 242};
    new_pairs();
    wait_drained();

    // A ends with its last beat. At these sizes C's beat can directly follow the last beat of A, and at least half
    // of the cases must show it.
    direct_cases = 0;
    foreach (sizes[i])
      for (int gap = 1; gap <= 6; gap++)
        behind_one_beat(0, sizes[i], gap);
    if (direct_cases < 24)
      fail($sformatf("bench: C's beat directly followed the last beat of A in only %0d of 48 cases", direct_cases));

    // C truncates A
    for (int gap = 1; gap <= 6; gap++)
      behind_one_beat(1, 160 + $urandom_range(96), gap);

    // end of an overlong discard
    for (int gap = 1; gap <= 6; gap++) begin
      behind_one_beat(2, 257 + $urandom_range(20), gap);
      behind_one_beat(3, 257 + $urandom_range(20), gap);
    end
    check_counters("after the first beats behind a one-beat vector");
  endtask

  // STATUS AFTER A CORE RESET
  // Two beats without a last beat, then the first beat of a three-element vector.
  task automatic push_truncating_pair();
    gen_paged(4, 1, 16);
    push_vector(1'($urandom), 1'b1, 1'b0);
    gen_paged(3, 1, 16);
    push_vector(1'($urandom));
  endtask

  task automatic test_status_reset();
    int delays[3] = '{0, 20, 40};
    new_pairs();
    wait_drained();

    // Truncated count 1 before and after the reset, the second one counted before the first snapshot. Each
    // round starts from a core reset and a snapshot of zero, so that the count before the reset is 1.
    foreach (delays[i]) begin
      core_reset(4);
      repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
      push_truncating_pair();
      wait_drained();
      repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
      expect_register(8'd3, 32'h2, "STATUS after a truncated vector");
      ring_write(8'd3, 32'h3);
      expect_register(8'd3, 32'h0, "STATUS after clearing");
      core_reset(4);
      wait_cycles(delays[i]);
      push_truncating_pair();
      repeat (200) @(negedge ring_clk);
      expect_register(8'd3, 32'h2, $sformatf("STATUS after a truncated vector presented %0d cycles after a core reset",
                                             delays[i]));
      wait_drained();
      check_counters($sformatf("after a truncated vector %0d cycles after a core reset", delays[i]));
      ring_write(8'd3, 32'h3);
    end

    // overlong count 1 before and after the reset
    foreach (delays[i]) begin
      core_reset(4);
      repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
      gen_paged(258, 8, 64);
      push_vector(1'($urandom));
      wait_drained();
      repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
      expect_register(8'd3, 32'h1, "STATUS after an overlong vector");
      ring_write(8'd3, 32'h3);
      expect_register(8'd3, 32'h0, "STATUS after clearing");
      core_reset(4);
      wait_cycles(delays[i]);
      gen_paged(258, 8, 64);
      push_vector(1'($urandom));
      repeat (200) @(negedge ring_clk);
      expect_register(8'd3, 32'h1, $sformatf("STATUS after an overlong vector presented %0d cycles after a core reset",
                                             delays[i]));
      wait_drained();
      ring_write(8'd3, 32'h3);
    end

    // both counts 1 before a reset and none after it
    push_truncating_pair();
    gen_paged(260, 8, 64);
    push_vector(1'b1);
    wait_drained();
    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
    expect_register(8'd3, 32'h3, "STATUS after both errors");
    ring_write(8'd3, 32'h3);
    core_reset(4);
    gen_paged(40, 3, 16);
    push_vector(1'b0);
    repeat (200) @(negedge ring_clk);
    wait_drained();
    check_counters("after a core reset without an error");
    expect_register(8'd3, 32'h0, "STATUS after a core reset without an error");
  endtask

  // COUNTER READS AFTER A RING RESET
  // The bench's VECTORS, PACKETS and ELEMENTS at every ring_clk cycle, for the oldest value that a read may return.
  // ELEMENTS counts closed vectors here, and the elements of an open vector only in the newest value.
  int count_history[3][256];

  always @(negedge ring_clk) begin
    count_history[0][ring_cycle % 256] = count_vectors;
    count_history[1][ring_cycle % 256] = count_packets;
    count_history[2][ring_cycle % 256] = count_elements;
  end

  function automatic int count_now(input logic [7:0] number);
    case (number)
      8'd4: return count_vectors;
      8'd5: return count_packets;
      default: return count_elements + (sb_open ? sb_count : 0);
    endcase
  endfunction

  // The core runs on while the ring is reset, and the read's first flit is taken at the given edge after ring_rst_n
  // rises. It must return 0, or a count between the one 64 ring_clk cycles before that edge and the one now.
  task automatic read_after_ring_reset(input int length, input int start_edge, input logic [7:0] number);
    string names[3] = '{"VECTORS", "PACKETS", "ELEMENTS"};
    int id;
    longint first_flit;
    int oldest;
    int newest;
    logic [31:0] value;
    off_edge_ring();
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    off_edge_ring();
    ring_rst_n = 1'b1;
    repeat (start_edge - 1) @(posedge ring_clk);
    #0.1;
    first_flit = ring_cycle + 1;
    push_frame({2'd2, 1'b0, 5'b0, 8'd0}, {8'h0, number}, 32'h0, 1'b0, id);
    wait_frame(id, value);
    oldest = count_history[number - 8'd4][(first_flit - 64) % 256];
    newest = count_now(number);
    if (value !== 32'h0 && (value < 32'(oldest) || value > 32'(newest)))
      fail($sformatf("%s read at edge %0d after a ring reset of %0d cycles gives %0d, expected 0 or %0d to %0d",
                     names[number - 8'd4], start_edge, length, value, oldest, newest));
  endtask

  task automatic test_ring_reset_reads();
    new_pairs();
    ring_noise = 1'b0;
    ready_mode = 0;

    // defaults, which the ring resets leave as they are
    write_config(8'd1, CTRL_DEFAULT);
    write_config(8'd2, 32'h0);

    // vectors of 256 elements at one beat a cycle, so that every count keeps moving
    for (int length = 70; length <= 200; length += 10)
      for (int start_edge = 3; start_edge <= 4; start_edge++)
        for (int number = 4; number <= 6; number++) begin
          while (host_queue.size() < 200) begin
            gen_paged(256, 8, 128);
            push_vector(1'($urandom));
          end
          repeat ($urandom_range(40)) @(negedge ring_clk);
          read_after_ring_reset(length, start_edge, 8'(number));
        end
    wait_drained();
    check_counters("after the counter reads behind ring resets");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "core_reset_ring_held": power_up_ring_held();
      "ring_reset_core_held": power_up_core_held();
      default: power_up();
    endcase
    case (test_name)
      "workload": test_workload();
      "scattered": test_scattered();
      "sizes": test_sizes();
      "duplicates": test_duplicates();
      "backpressure": test_backpressure();
      "core_reset", "core_reset_ring_held": test_core_reset();
      "ring_reset", "ring_reset_core_held": begin
        test_ring_reset();
        test_ring_reset_reads();
      end
      "config": test_config();
      "errors": begin
        test_errors();
        test_status_reset();
      end
      "wake": begin
        test_wake();
        test_held_first();
        test_ready_wait();
        test_second_slot();
      end
      "status_reset": test_status_reset();
      "ready_wait": test_ready_wait();
      "second_slot": test_second_slot();
      "ring_reset_reads": test_ring_reset_reads();
      "directed": test_directed();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    ring_noise = 1'b0;
    wait_drained();
    wait_cycles(50);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d words never came", expect_queue.size()));
    $display("%s: %0d vectors, %0d packets, %0d words, %0d ring flits out", test_name, count_vectors, count_packets,
             words_taken, ring_flits_out);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

diff -ruN a/tb/sortpack_tb.sv b/tb/sortpack_tb.sv
--- a/tb/sortpack_tb.sv	2026-12-21 06:28:51.337259326 +0000
+++ b/tb/sortpack_tb.sv	2026-12-21 06:58:24.558157683 +0000
@@ -2,9 +2,10 @@
 
 module sortpack_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h5350_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5350_0002;
   localparam logic [31:0] CTRL_DEFAULT = 32'h0000_2D01;
-  localparam logic [31:0] CTRL_BITS = 32'h0000_3F01;
+  localparam logic [31:0] CTRL_BITS = 32'h0001_3F01;
+  localparam logic [31:0] CTRL_ENGINE = 32'h0001_0000;
   localparam int RING_FRAMES = 1024;
   localparam int ERROR_LIMIT = 12;
   localparam int SNAPSHOT_WAIT = 70;                  // ring cycles, a snapshot's age and margin
@@ -189,8 +190,16 @@
   logic [5:0] core_max_entries = 6'd45;
   logic [7:0] core_tag = 8'h00;
   logic core_enable = 1'b1;
+  logic core_engine = 1'b0;
   bit cfg_unsettled = 1'b0;
 
+  task automatic take_configuration();
+    core_max_entries = ring_ctrl[13:8];
+    core_tag = ring_tag[7:0];
+    core_enable = ring_ctrl[0];
+    core_engine = ring_ctrl[16];
+  endtask
+
   // SCOREBOARD
   typedef struct packed {
     logic vector_end;
@@ -208,6 +217,7 @@
   logic [63:0] sb_data[256];
   logic [5:0] sb_max_entries;
   logic [7:0] sb_tag;
+  logic sb_engine;
   logic [7:0] sb_sequence;
   int next_sequence = 0;
   int count_overlong = 0;
@@ -270,6 +280,7 @@
         word.data[26:16] = entry_address[start][31:21];
         word.data[27] = sb_operation;
         word.data[28] = last_packet;
+        word.data[29] = sb_engine;
         word.data[39:32] = 8'(count);
         word.data[55:48] = sb_tag;
         word.data[71:64] = sb_sequence;
@@ -309,6 +320,7 @@
       sb_count = 0;
       sb_max_entries = core_max_entries;
       sb_tag = core_tag;
+      sb_engine = core_engine;
       sb_sequence = 8'(next_sequence);
       next_sequence++;
       vectors_opened++;
@@ -343,6 +355,7 @@
   logic [257:0] file_words[0:2047];
   logic [31:0] file_counts[0:7];
   bit file_compare = 1'b0;
+  logic file_engine = 1'b0;
   int file_word_next = 0;
 
   // CORE MONITOR
@@ -362,10 +375,13 @@
   longint first_ready_cycle = -1;
   bit tx_taken = 1'b0;
   int words_taken = 0;
+  int engine_headers[2] = '{0, 0};
+  bit [1:0] engine_needed = 2'b00;
 
   task automatic check_word();
     word_t want;
     logic [257:0] seen;
+    logic [257:0] model_word;
     seen = {tx_tuser, tx_tlast, tx_tdata};
     if (fresh_header_due && !tx_tuser[0])
       fail($sformatf("the first word after a core reset is no header: %064h", tx_tdata));
@@ -374,7 +390,12 @@
       fail($sformatf("unexpected word user %0d last %0d %064h", tx_tuser, tx_tlast, tx_tdata));
     end else begin
       want = expect_queue.pop_front();
-      if (seen !== {want.user, want.last, want.data})
+      if (want.user)
+        engine_headers[want.data[29]]++;
+      if (want.user && (seen ^ {want.user, want.last, want.data}) === 258'(1) << 29)
+        fail($sformatf("word %0d: header bit 29 is %0d, the vector was taken with CTRL.engine %0d", words_taken,
+                       tx_tdata[29], want.data[29]));
+      else if (seen !== {want.user, want.last, want.data})
         fail($sformatf("word %0d: expected user %0d last %0d %064h, seen user %0d last %0d %064h",
                        words_taken, want.user, want.last, want.data, tx_tuser, tx_tlast, tx_tdata));
       if (want.vector_end) begin
@@ -383,10 +404,14 @@
       end
     end
     if (file_compare) begin
+      // The model's words are those of engine 0, and a header of engine 1 differs from them in bit 29 alone.
+      model_word = file_words[file_word_next + 1];
+      if (model_word[257])
+        model_word[29] = file_engine;
       if (file_word_next + 1 > int'(file_words[0]))
         fail("the model's cases hold no more words");
-      else if (seen !== file_words[file_word_next + 1])
-        fail($sformatf("model word %0d: expected %065h, seen %065h", file_word_next, file_words[file_word_next + 1], seen));
+      else if (seen !== model_word)
+        fail($sformatf("model word %0d: expected %065h, seen %065h", file_word_next, model_word, seen));
       file_word_next++;
     end
     if (tx_tlast)
@@ -411,9 +436,7 @@
     count_elements = 0;
     count_vectors = 0;
     count_packets = 0;
-    core_max_entries = ring_ctrl[13:8];
-    core_tag = ring_tag[7:0];
-    core_enable = ring_ctrl[0];
+    take_configuration();
   endtask
 
   // Outputs change only at clock edges, the reset's fall included.
@@ -448,11 +471,8 @@
       core_reset_taken();
       core_checking = 1'b1;
     end
-    if (core_high_edges == 1) begin
-      core_max_entries = ring_ctrl[13:8];
-      core_tag = ring_tag[7:0];
-      core_enable = ring_ctrl[0];
-    end
+    if (core_high_edges == 1)
+      take_configuration();
 
     if (core_checking) begin
       if ($isunknown({host_tready, tx_tvalid}))
@@ -741,9 +761,7 @@
     ring_write(number, value);
     repeat (SETTLE_WAIT) @(negedge ring_clk);
     @(negedge clk);
-    core_max_entries = ring_ctrl[13:8];
-    core_tag = ring_tag[7:0];
-    core_enable = ring_ctrl[0];
+    take_configuration();
     cfg_unsettled = 1'b0;
   endtask
 
@@ -1013,6 +1031,8 @@
   task automatic test_workload();
     real mean;
     ready_mode = 0;
+    engine_needed = 2'b10;
+    write_config(8'd1, CTRL_DEFAULT | CTRL_ENGINE);
     run_stream(24, 1'b0, mean);
     $display("FIGURE vector_cycles %0.1f", mean);
     check_counters("after the workload");
@@ -1228,6 +1248,34 @@
     push_vector(1'b1);
     wait_drained();
 
+    // A CTRL write performed 1 to 4 clk cycles after rst_n rises meets the core's own request for the
+    // configuration. The host waits until the write has settled, so the first vector must carry it.
+    engine_needed = 2'b11;
+    for (int i = 0; i < 4; i++) begin
+      int id;
+      logic [31:0] written;
+      written = 32'h0000_0001 | (32'(5 + 12 * i) << 8) | ((i % 2 == 0) ? CTRL_ENGINE : 32'h0);
+      host_hold = 1'b1;
+      cfg_unsettled = 1'b1;
+      off_edge_clk();
+      rst_n = 1'b0;
+      @(posedge ring_clk);
+      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd1, written, 1'b0, id);
+      repeat (3) @(posedge ring_clk);
+      #(5.0 - period_ns * (1.3 + i));
+      rst_n = 1'b1;
+      wait_frame(id, value);
+      repeat (SETTLE_WAIT) @(negedge ring_clk);
+      @(negedge clk);
+      take_configuration();
+      cfg_unsettled = 1'b0;
+      host_hold = 1'b0;
+      gen_paged(64, 4, 16);
+      push_vector(1'($urandom));
+      wait_drained();
+      expect_register(8'd1, written, "CTRL written as a core reset ends");
+    end
+
     // counter reads during a long core reset return the last snapshot
     repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
     begin
@@ -1264,8 +1312,9 @@
     ring_noise = 1'b1;
 
     // non-default configuration, then vectors open while the ring resets
+    engine_needed = 2'b11;
     write_config(8'd2, 32'h0000_00C3);
-    write_config(8'd1, 32'h0000_0A01);
+    write_config(8'd1, 32'h0000_0A01 | CTRL_ENGINE);
     for (int v = 0; v < 3; v++) begin
       gen_paged(256, 8, 128);
       push_vector(1'($urandom));
@@ -1303,6 +1352,7 @@
     @(negedge clk);
     core_max_entries = 6'd45;
     core_tag = 8'h00;
+    core_engine = 1'b0;
     cfg_unsettled = 1'b0;
     host_hold = 1'b0;
     ring_noise = 1'b1;
@@ -1351,13 +1401,40 @@
     check_counters("after the ring resets");
     expect_register(8'd3, 32'h0, "STATUS after the ring resets");
 
+    // a CTRL write in the first ring cycle after the reset ends, taken by the next vector
+    wait_drained();
+    host_hold = 1'b1;
+    cfg_unsettled = 1'b1;
+    off_edge_ring();
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    #1.3;
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd1, 32'h0001_0601, 1'b0, id);
+    wait_frame(id, value);
+    expect_register(8'd1, 32'h0001_0601, "CTRL written in the first ring cycle after a ring reset");
+    expect_register(8'd2, 32'h0, "TAG after a ring reset");
+    repeat (SETTLE_WAIT) @(negedge ring_clk);
+    @(negedge clk);
+    take_configuration();
+    cfg_unsettled = 1'b0;
+    host_hold = 1'b0;
+    gen_paged(256, 8, 128);
+    push_vector(1'b0);
+    wait_drained();
+
     // a ring reset right behind a write, while the write's offer may be crossing to the core
     wait_drained();
     for (int i = 0; i < 4; i++) begin
       int id;
       logic [31:0] value;
       cfg_unsettled = 1'b1;
-      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_0033, 1'b0, id);
+      if (i % 2 == 0)
+        push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd1, CTRL_DEFAULT | CTRL_ENGINE, 1'b0, id);
+      else
+        push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_0033, 1'b0, id);
       wait_frame(id, value);
       repeat (i) @(negedge ring_clk);
       #(0.4 + 0.3 * i);
@@ -1378,6 +1455,7 @@
       logic [31:0] value;
       cfg_unsettled = 1'b1;
       push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd2, 32'h0000_0050 + 32'(i), 1'b0, id);
+      push_frame({2'd1, 1'b0, 5'b0, 8'd0}, 16'd1, CTRL_DEFAULT | ((i % 2 == 0) ? CTRL_ENGINE : 32'h0), 1'b0, id);
       wait_frame(id, value);
       repeat (i) @(negedge clk);
       off_edge_clk();
@@ -1505,6 +1583,7 @@
     repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
     expect_counters_zero("core never clocked, a snapshot time later");
     ring_write(8'd2, 32'h0000_0077);
+    ring_write(8'd1, CTRL_DEFAULT | CTRL_ENGINE);
     expect_ring_quiet(4, "clk never run, after a write");
 
     // core clock running, core reset still asserted
@@ -1512,6 +1591,7 @@
     repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
     expect_counters_zero("clk running, core reset asserted");
     expect_register(8'd2, 32'h0000_0077, "TAG written while the core was held");
+    expect_register(8'd1, CTRL_DEFAULT | CTRL_ENGINE, "CTRL written while the core was held");
 
     // the core takes the registers written while it was held
     off_edge_clk();
@@ -1529,10 +1609,13 @@
     logic [31:0] value;
     new_pairs();
     ring_noise = 1'b1;
+    engine_needed = 2'b11;
     foreach (limits[i]) begin
+      logic [31:0] written;
+      written = 32'h0000_0001 | (32'(limits[i]) << 8) | ((i % 2 == 1) ? CTRL_ENGINE : 32'h0);
       write_config(8'd2, 32'($urandom));
-      write_config(8'd1, 32'h0000_0001 | (32'(limits[i]) << 8) | ($urandom & 32'hFFFF_C0FE));
-      expect_register(8'd1, 32'h0000_0001 | (32'(limits[i]) << 8), "CTRL after a write");
+      write_config(8'd1, written | ($urandom & ~CTRL_BITS));
+      expect_register(8'd1, written, "CTRL after a write");
       gen_paged(256, 1 + $urandom_range(7), 64);
       push_vector(1'($urandom));
       gen_random(1 + $urandom_range(255));
@@ -1540,36 +1623,49 @@
       wait_drained();
     end
 
-    // a write while a vector is open takes effect from the next vector
-    gen_paged(256, 8, 64);
-    push_vector(1'b0);
-    host_hold = 1'b0;
-    while (!(sb_open && host_queue.size() > 60))
-      @(negedge clk);
-    host_hold = 1'b1;
-    write_config(8'd1, 32'h0000_0201);
-    write_config(8'd2, 32'h0000_003C);
-    host_hold = 1'b0;
-    gen_paged(256, 8, 64);
-    push_vector(1'b1);
-    wait_drained();
+    // a write while a vector is open takes effect from the next vector, engine 1 to 0 and back
+    for (int change = 0; change < 2; change++) begin
+      gen_paged(256, 8, 64);
+      push_vector(1'b0);
+      host_hold = 1'b0;
+      while (!(sb_open && host_queue.size() > 60))
+        @(negedge clk);
+      host_hold = 1'b1;
+      write_config(8'd1, (change == 0) ? 32'h0000_0201 : (32'h0000_0701 | CTRL_ENGINE));
+      write_config(8'd2, 32'h0000_003C + 32'(change));
+      host_hold = 1'b0;
+      gen_paged(256, 8, 64);
+      push_vector(1'b1);
+      wait_drained();
+    end
 
-    // configurations that change while earlier vectors are in flight, under back-pressure
+    // Configurations that change while earlier vectors are in flight, under back-pressure. Odd rounds write
+    // right after the first beat that follows a long vector's last beat, which ingress may hold with the
+    // configuration of the cycle in which it was taken.
     ready_mode = 1;
     ready_percent = 30;
     for (int r = 0; r < 8; r++) begin
+      int opened_before;
+      opened_before = vectors_opened;
       if (r % 2 == 0)
         gen_paged(200, 2, 256);
       else
         gen_scattered(200);
       push_vector(1'(r));
-      while (!(sb_open && host_queue.size() > 20))
-        @(negedge clk);
+      if (r % 2 == 0) begin
+        while (!(sb_open && host_queue.size() > 20))
+          @(negedge clk);
+      end else begin
+        gen_paged(6 + $urandom_range(56), 2, 64);
+        push_vector(1'($urandom));
+        while (vectors_opened - opened_before < 2)
+          @(negedge clk);
+      end
       host_hold = 1'b1;
-      write_config(8'd1, 32'h0000_0001 | (32'(limits[r]) << 8));
+      write_config(8'd1, 32'h0000_0001 | (32'(limits[r]) << 8) | ((r % 2 == 0) ? CTRL_ENGINE : 32'h0));
       write_config(8'd2, 32'($urandom));
       host_hold = 1'b0;
-      for (int v = 0; v < 3; v++) begin
+      for (int v = r % 2; v < 3; v++) begin
         gen_paged(2 + $urandom_range(60), 2, 64);
         push_vector(1'($urandom));
       end
@@ -1580,7 +1676,7 @@
     ready_mode = 0;
 
     // configuration kept across a core reset alone
-    write_config(8'd1, 32'h0000_0501);
+    write_config(8'd1, 32'h0000_0501 | CTRL_ENGINE);
     write_config(8'd2, 32'h0000_00A5);
     gen_paged(256, 8, 64);
     push_vector(1'b1);
@@ -1615,10 +1711,11 @@
 
   task automatic test_errors();
     expect_register(8'd0, ID_VALUE, "ID");
+    expect_register(8'd1, CTRL_DEFAULT, "CTRL after power-up");
     expect_register(8'd3, 32'h0, "STATUS after reset");
     expect_register(8'd7, 32'h0, "unused register 7");
     expect_register(8'd255, 32'h0, "unused register 255");
-    ring_write(8'd0, 32'h0);
+    ring_write(8'd0, ~ID_VALUE);
     ring_write(8'd9, 32'hFFFF_FFFF);
     expect_register(8'd0, ID_VALUE, "ID after a write");
     new_pairs();
@@ -1825,21 +1922,33 @@
       fail("the model's cases could not be read");
       return;
     end
-    file_compare = 1'b1;
     host_gap_percent = 10;
-    for (int i = 1; i <= beats; i++) begin
-      beat = file_beats[i];
-      host_queue.push_back(beat);
+    engine_needed = 2'b11;
+
+    // the cases as written, then again from a core reset with CTRL.engine 1
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        ring_write(8'd3, 32'hFFFF_FFFF);
+        write_config(8'd1, CTRL_DEFAULT | CTRL_ENGINE);
+        core_reset(5);
+      end
+      file_engine = 1'(pass);
+      file_word_next = 0;
+      file_compare = 1'b1;
+      for (int i = 1; i <= beats; i++) begin
+        beat = file_beats[i];
+        host_queue.push_back(beat);
+      end
+      wait_drained();
+      if (file_word_next != int'(file_words[0]))
+        fail($sformatf("%0d words seen, the model's cases hold %0d", file_word_next, file_words[0]));
+      repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
+      expect_register(8'd4, file_counts[1], "VECTORS against the model");
+      expect_register(8'd5, file_counts[2], "PACKETS against the model");
+      expect_register(8'd6, file_counts[3], "ELEMENTS against the model");
+      expect_register(8'd3, {30'h0, file_counts[5] != 0, file_counts[4] != 0}, "STATUS against the model");
+      file_compare = 1'b0;
     end
-    wait_drained();
-    if (file_word_next != int'(file_words[0]))
-      fail($sformatf("%0d words seen, the model's cases hold %0d", file_word_next, file_words[0]));
-    repeat (SNAPSHOT_WAIT) @(negedge ring_clk);
-    expect_register(8'd4, file_counts[1], "VECTORS against the model");
-    expect_register(8'd5, file_counts[2], "PACKETS against the model");
-    expect_register(8'd6, file_counts[3], "ELEMENTS against the model");
-    expect_register(8'd3, {30'h0, file_counts[5] != 0, file_counts[4] != 0}, "STATUS against the model");
-    file_compare = 1'b0;
   endtask
 
   task automatic test_random();
@@ -1847,10 +1956,11 @@
     new_pairs();
     check_wake("wake after power-up");
     ring_noise = 1'b1;
+    engine_needed = 2'b11;
     for (int round = 0; round < 16; round++) begin
       if ($urandom_range(1) == 0) begin
         wait_drained();
-        write_config(8'd1, 32'h0000_0001 | (32'($urandom_range(63)) << 8));
+        write_config(8'd1, 32'h0000_0001 | (32'($urandom_range(63)) << 8) | (core_engine ? 32'h0 : CTRL_ENGINE));
         write_config(8'd2, 32'($urandom));
       end
       ready_mode = $urandom_range(2);
@@ -1916,8 +2026,11 @@
     wait_cycles(50);
     if (expect_queue.size() != 0)
       fail($sformatf("%0d words never came", expect_queue.size()));
-    $display("%s: %0d vectors, %0d packets, %0d words, %0d ring flits out", test_name, count_vectors, count_packets,
-             words_taken, ring_flits_out);
+    for (int engine = 0; engine < 2; engine++)
+      if (engine_needed[engine] && engine_headers[engine] == 0)
+        fail($sformatf("bench: no header of a vector taken with CTRL.engine %0d was checked", engine));
+    $display("%s: %0d vectors, %0d packets, %0d words, %0d headers of engine 0 and %0d of engine 1, %0d ring flits out",
+             test_name, count_vectors, count_packets, words_taken, engine_headers[0], engine_headers[1], ring_flits_out);
     if (errors == 0)
       $display("BENCH PASS");
     else

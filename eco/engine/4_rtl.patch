diff -ruN a/rtl/cfg_sync.sv b/rtl/cfg_sync.sv
--- a/rtl/cfg_sync.sv	2026-12-21 06:28:03.569893745 +0000
+++ b/rtl/cfg_sync.sv	2026-12-21 06:28:47.642097233 +0000
@@ -7,6 +7,7 @@
   input  logic        reg_enable,
   input  logic [5:0]  reg_max_entries,
   input  logic [7:0]  reg_tag,
+  input  logic        reg_engine,
   input  logic        reg_written,
   output logic [31:0] snap_vectors,
   output logic [31:0] snap_packets,
@@ -22,6 +23,7 @@
   output logic        cfg_enable,
   output logic [5:0]  cfg_max_entries,
   output logic [7:0]  cfg_tag,
+  output logic        cfg_engine,
   input  logic [31:0] stat_vectors,
   input  logic [31:0] stat_packets,
   input  logic [31:0] stat_elements,
@@ -43,6 +45,7 @@
   logic        offer_enable;              // held from the toggle until the acknowledge
   logic [5:0]  offer_max_entries;
   logic [7:0]  offer_tag;
+  logic        offer_engine;
   logic        offer_answer;              // the core's request was seen when the offer was loaded
   logic        request_synced;
   logic        offer_ack_synced;
@@ -140,6 +143,7 @@
       offer_enable      <= reg_enable;
       offer_max_entries <= reg_max_entries;
       offer_tag         <= reg_tag;
+      offer_engine      <= reg_engine;
       offer_answer      <= request_synced;
     end
   end
@@ -171,10 +175,12 @@
       cfg_enable      <= 1'b1;
       cfg_max_entries <= 6'd45;
       cfg_tag         <= 8'd0;
+      cfg_engine      <= 1'b0;
     end else if (offer_capture) begin
       cfg_enable      <= offer_enable;
       cfg_max_entries <= offer_max_entries;
       cfg_tag         <= offer_tag;
+      cfg_engine      <= offer_engine;
       if (offer_answer) begin
         cfg_valid <= 1'b1;
       end
diff -ruN a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv	2026-12-21 06:28:03.569999984 +0000
+++ b/rtl/ingress.sv	2026-12-21 06:29:08.069765257 +0000
@@ -17,6 +17,7 @@
   input  logic             cfg_enable,
   input  logic [5:0]       cfg_max_entries,
   input  logic [7:0]       cfg_tag,
+  input  logic             cfg_engine,
 
   // sequencer
   input  logic [1:0]       slot_free,
@@ -28,6 +29,7 @@
   output logic             vec_close_op,
   output logic [5:0]       vec_close_max_entries,
   output logic [7:0]       vec_close_tag,
+  output logic             vec_close_engine,
 
   // payload writes
   output logic [1:0]       pl_wr_en,
@@ -73,6 +75,7 @@
 
   // Pin registers
   beat_t       pin_beat;
+  logic        pin_engine;                // CTRL.engine beside the packed beat
   logic        pin_valid;
   logic        pin_ready;
   logic        pin_taken;
@@ -81,6 +84,7 @@
 
   // Beat buffer
   beat_t [1:0] buffer_beat;
+  logic [1:0]  buffer_engine;
   logic        buffer_read;
   logic        buffer_write;
   logic [1:0]  buffer_count;
@@ -90,6 +94,7 @@
 
   // Head beat
   beat_t       head;
+  logic        head_engine;
   logic        head_valid;
   logic        head_from_buffer;
 
@@ -101,6 +106,7 @@
   logic        vector_op;
   logic [5:0]  vector_max_entries;
   logic [7:0]  vector_tag;
+  logic        vector_engine;
   logic [4:0]  run;
   logic [1:0]  claimed;                   // opened here, not yet taken off slot_free
   logic [1:0]  claimed_next;
@@ -163,6 +169,7 @@
   always_ff @(posedge clk) begin
     pin_beat.max_entries  <= cfg_max_entries;
     pin_beat.tag          <= cfg_tag;
+    pin_engine            <= cfg_engine;
     pin_beat.first        <= host_tuser[2];
     pin_beat.upper        <= host_tuser[1];
     pin_beat.op           <= host_tuser[0];
@@ -190,6 +197,7 @@
   // covers the beat on the pins and the one behind it.
   assign head_from_buffer = buffer_count != 2'd0;
   assign head             = head_from_buffer ? buffer_beat[buffer_read] : pin_beat;
+  assign head_engine      = head_from_buffer ? buffer_engine[buffer_read] : pin_engine;
   assign head_valid       = head_from_buffer | pin_taken;
 
   // DECODE
@@ -267,7 +275,8 @@
 
   always_ff @(posedge clk) begin
     if (buffer_push) begin
-      buffer_beat[buffer_write] <= pin_beat;
+      buffer_beat[buffer_write]   <= pin_beat;
+      buffer_engine[buffer_write] <= pin_engine;
     end
   end
 
@@ -300,6 +309,7 @@
       vector_op          <= head.op;
       vector_max_entries <= head.max_entries;
       vector_tag         <= head.tag;
+      vector_engine      <= head_engine;
     end
   end
 
@@ -437,12 +447,14 @@
       vec_close_op          <= head.op;
       vec_close_max_entries <= head.max_entries;
       vec_close_tag         <= head.tag;
+      vec_close_engine      <= head_engine;
     end else if (do_element | do_truncate) begin
       vec_close_slot        <= vector_slot;
       vec_close_count       <= do_element ? count_after : element_count;
       vec_close_op          <= vector_op;
       vec_close_max_entries <= vector_max_entries;
       vec_close_tag         <= vector_tag;
+      vec_close_engine      <= vector_engine;
     end
   end
 
diff -ruN a/rtl/pack.sv b/rtl/pack.sv
--- a/rtl/pack.sv	2026-12-21 06:28:03.570142210 +0000
+++ b/rtl/pack.sv	2026-12-21 06:29:15.776598320 +0000
@@ -17,6 +17,7 @@
   input  logic         pk_ctx_op,
   input  logic [5:0]   pk_ctx_max_entries,
   input  logic [7:0]   pk_ctx_tag,
+  input  logic         pk_ctx_engine,
   input  logic [7:0]   pk_ctx_seq,
   output logic         pk_slot_done,
   output logic         pk_slot_done_slot,
@@ -58,6 +59,7 @@
   logic [1:0]       ctx_op;
   logic [1:0][5:0]  ctx_limit;            // entries a packet, 1 to 45
   logic [1:0][7:0]  ctx_tag;
+  logic [1:0]       ctx_engine;
   logic [1:0][7:0]  ctx_seq;
   logic             ctx_write;
   logic             ctx_front;            // vector whose records are arriving
@@ -77,6 +79,7 @@
   logic             s1_op;
   logic [5:0]       s1_limit;
   logic [7:0]       s1_tag;
+  logic             s1_engine;
   logic [7:0]       s1_seq;
   logic             s2_valid;
   logic             s2_end;
@@ -85,6 +88,7 @@
   logic             s2_op;
   logic [5:0]       s2_limit;
   logic [7:0]       s2_tag;
+  logic             s2_engine;
   logic [7:0]       s2_seq;
   logic             s3_valid;
   logic             s3_end;
@@ -93,6 +97,7 @@
   logic             s3_op;
   logic [5:0]       s3_limit;
   logic [7:0]       s3_tag;
+  logic             s3_engine;
   logic [7:0]       s3_seq;
   logic [63:0]      s3_data;
   logic [47:0]      previous_address;
@@ -107,6 +112,7 @@
 
   // Entry buffer
   entry_t [3:0]     buffer_entry;
+  logic [3:0]       buffer_engine;        // CTRL.engine beside the packed entries
   logic [1:0]       buffer_read;
   logic [1:0]       buffer_write;
   logic [2:0]       buffer_count;
@@ -114,6 +120,7 @@
   logic             buffer_pop;
   entry_t           emitted;
   entry_t           entry;
+  logic             entry_engine;
   logic             entry_valid;
 
   // Packet builder
@@ -123,6 +130,7 @@
   logic [5:0]       packet_limit;
   logic             packet_op;
   logic [7:0]       packet_tag;
+  logic             packet_engine;
   logic [7:0]       packet_seq;
   logic [7:0]       header_position;
   logic [8:0]       body_position;        // word being filled, or the next header when closed
@@ -157,6 +165,7 @@
   logic             load_head_last;
   logic             load_head_op;
   logic [7:0]       load_head_tag;
+  logic             load_head_engine;
   logic [7:0]       load_head_seq;
 
   // CONTEXT QUEUE
@@ -208,7 +217,8 @@
       ctx_slot[ctx_write]  <= pk_ctx_slot;
       ctx_op[ctx_write]    <= pk_ctx_op;
       ctx_limit[ctx_write] <= push_limit;
-      ctx_tag[ctx_write]   <= pk_ctx_tag;
+      ctx_tag[ctx_write]    <= pk_ctx_tag;
+      ctx_engine[ctx_write] <= pk_ctx_engine;
       ctx_seq[ctx_write]   <= pk_ctx_seq;
     end
   end
@@ -246,6 +256,7 @@
       s1_op      <= ctx_op[ctx_front];
       s1_limit   <= ctx_limit[ctx_front];
       s1_tag     <= ctx_tag[ctx_front];
+      s1_engine  <= ctx_engine[ctx_front];
       s1_seq     <= ctx_seq[ctx_front];
     end
   end
@@ -303,6 +314,7 @@
       s2_op      <= s1_op;
       s2_limit   <= s1_limit;
       s2_tag     <= s1_tag;
+      s2_engine  <= s1_engine;
       s2_seq     <= s1_seq;
     end
   end
@@ -324,6 +336,7 @@
       s3_op      <= s2_op;
       s3_limit   <= s2_limit;
       s3_tag     <= s2_tag;
+      s3_engine  <= s2_engine;
       s3_seq     <= s2_seq;
       s3_data    <= pl_rd_data;
     end
@@ -369,6 +382,7 @@
   // The builder takes an emitted entry directly when the buffer is empty.
   assign entry_valid = (buffer_count != 3'd0) | emit;
   assign entry       = (buffer_count != 3'd0) ? buffer_entry[buffer_read] : emitted;
+  assign entry_engine = (buffer_count != 3'd0) ? buffer_engine[buffer_read] : s3_engine;
   assign buffer_pop  = (buffer_count != 3'd0) & builder_take;
   assign buffer_push = emit & ~((buffer_count == 3'd0) & builder_take);
 
@@ -390,7 +404,8 @@
 
   always_ff @(posedge clk) begin
     if (buffer_push) begin
-      buffer_entry[buffer_write] <= emitted;
+      buffer_entry[buffer_write]  <= emitted;
+      buffer_engine[buffer_write] <= s3_engine;
     end
   end
 
@@ -437,6 +452,7 @@
     load_head_last     = 1'b0;
     load_head_op       = packet_op;
     load_head_tag      = packet_tag;
+    load_head_engine   = packet_engine;
     load_head_seq      = packet_seq;
     if (pending_close) begin
       load_body      = 1'b1;
@@ -456,6 +472,7 @@
       load_head_last     = 1'b1;
       load_head_op       = entry.op;
       load_head_tag      = entry.tag;
+      load_head_engine   = entry_engine;
       load_head_seq      = entry.seq;
     end
   end
@@ -481,7 +498,7 @@
     if (load_head) begin
       stage_head_position <= load_head_position;
       stage_head_data     <= {load_head_seq, 8'd0, load_head_tag, 8'd0, 2'd0, load_head_count,
-                              3'd0, load_head_last, load_head_op, load_head_run[10:0], load_head_run[26:11]};
+                              2'd0, load_head_engine, load_head_last, load_head_op, load_head_run[10:0], load_head_run[26:11]};
     end
   end
 
@@ -515,6 +532,7 @@
       packet_limit    <= entry.limit;
       packet_op       <= entry.op;
       packet_tag      <= entry.tag;
+      packet_engine   <= entry_engine;
       packet_seq      <= entry.seq;
       header_position <= entry_header_position;
     end
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-21 06:28:03.570317619 +0000
+++ b/rtl/ring_node.sv	2026-12-21 06:28:47.641742649 +0000
@@ -15,6 +15,7 @@
   output logic        reg_enable,
   output logic [5:0]  reg_max_entries,
   output logic [7:0]  reg_tag,
+  output logic        reg_engine,
   output logic        reg_written,
 
   // status from the core
@@ -25,7 +26,7 @@
   input  logic        event_truncated
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5350_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5350_0002;
 
   // Frame state
   logic        synced;                    // a frame start has been seen since the ring reset
@@ -57,8 +58,8 @@
 
   // FLIT DECODE
   // The node forwards in one cycle, so the pins feed the output registers
-  // through this logic. Every writable bit is in the low data half, so a
-  // write takes effect on the last flit from the held low half.
+  // through this logic. A write takes effect on the last flit, from the held
+  // low half and from CTRL.engine, the one writable bit of the high half.
   assign flit_start    = ring_in_valid & ring_in_sof;
   assign flit_taken    = ring_in_valid & (synced | ring_in_sof);
   assign flit_position = flit_start ? 3'd0 : ((position == 3'd4) ? 3'd4 : position + 3'd1);
@@ -71,7 +72,7 @@
   always_comb begin
     case (register_number)
       8'd0:    read_value = ID_VALUE;
-      8'd1:    read_value = {18'd0, reg_max_entries, 7'd0, reg_enable};
+      8'd1:    read_value = {15'd0, reg_engine, 2'd0, reg_max_entries, 7'd0, reg_enable};
       8'd2:    read_value = {24'd0, reg_tag};
       8'd3:    read_value = {30'd0, status};
       8'd4:    read_value = snap_vectors;
@@ -139,9 +140,11 @@
       reg_enable      <= 1'b1;
       reg_max_entries <= 6'd45;
       reg_tag         <= 8'd0;
+      reg_engine      <= 1'b0;
     end else if (write_now & (register_number == 8'd1)) begin
       reg_enable      <= write_low[0];
       reg_max_entries <= write_low[13:8];
+      reg_engine      <= ring_in_data[0];
     end else if (write_now & (register_number == 8'd2)) begin
       reg_tag <= write_low[7:0];
     end
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-21 06:28:03.570359637 +0000
+++ b/rtl/sequencer.sv	2026-12-21 06:29:15.773828218 +0000
@@ -18,6 +18,7 @@
   input  logic        vec_close_op,
   input  logic [5:0]  vec_close_max_entries,
   input  logic [7:0]  vec_close_tag,
+  input  logic        vec_close_engine,
   input  logic        runs_written,
   input  logic        runs_written_slot,
 
@@ -37,6 +38,7 @@
   output logic        pk_ctx_op,
   output logic [5:0]  pk_ctx_max_entries,
   output logic [7:0]  pk_ctx_tag,
+  output logic        pk_ctx_engine,
   output logic [7:0]  pk_ctx_seq,
   input  logic        pk_slot_done,
   input  logic        pk_slot_done_slot,
@@ -65,6 +67,7 @@
   logic [1:0]        slot_op;
   logic [1:0][5:0]   slot_max_entries;
   logic [1:0][7:0]   slot_tag;
+  logic [1:0]        slot_engine;
   logic [1:0][7:0]   slot_seq;
   logic [7:0]        next_seq;
   logic              turn;                // slot whose vector merges next
@@ -137,11 +140,13 @@
         slot_op[s]          <= 1'b0;
         slot_max_entries[s] <= '0;
         slot_tag[s]         <= '0;
+        slot_engine[s]      <= 1'b0;
       end else if (closed) begin
         slot_count[s]       <= vec_close_count;
         slot_op[s]          <= vec_close_op;
         slot_max_entries[s] <= vec_close_max_entries;
         slot_tag[s]         <= vec_close_tag;
+        slot_engine[s]      <= vec_close_engine;
       end
     end
 
@@ -226,6 +231,7 @@
   assign pk_ctx_op          = slot_op[pass_slot];
   assign pk_ctx_max_entries = slot_max_entries[pass_slot];
   assign pk_ctx_tag         = slot_tag[pass_slot];
+  assign pk_ctx_engine      = slot_engine[pass_slot];
   assign pk_ctx_seq         = slot_seq[pass_slot];
 
   // CLOCK-GATE ENABLES
diff -ruN a/rtl/sortpack.sv b/rtl/sortpack.sv
--- a/rtl/sortpack.sv	2026-12-21 06:28:03.570439838 +0000
+++ b/rtl/sortpack.sv	2026-12-21 06:29:19.211579931 +0000
@@ -62,9 +62,11 @@
   logic        cfg_enable;
   logic [5:0]  cfg_max_entries;
   logic [7:0]  cfg_tag;
+  logic        cfg_engine;
   logic        reg_enable;
   logic [5:0]  reg_max_entries;
   logic [7:0]  reg_tag;
+  logic        reg_engine;
   logic        reg_written;
   logic [31:0] snap_vectors;
   logic [31:0] snap_packets;
@@ -87,6 +89,7 @@
   logic        vec_close_op;
   logic [5:0]  vec_close_max_entries;
   logic [7:0]  vec_close_tag;
+  logic        vec_close_engine;
   logic        runs_written;
   logic        runs_written_slot;
 
@@ -144,6 +147,7 @@
   logic        pk_ctx_op;
   logic [5:0]  pk_ctx_max_entries;
   logic [7:0]  pk_ctx_tag;
+  logic        pk_ctx_engine;
   logic [7:0]  pk_ctx_seq;
   logic        pk_slot_done;
   logic        pk_slot_done_slot;
@@ -236,6 +240,7 @@
     .cfg_enable            (cfg_enable),
     .cfg_max_entries       (cfg_max_entries),
     .cfg_tag               (cfg_tag),
+    .cfg_engine            (cfg_engine),
     .slot_free             (slot_free),
     .vec_open              (vec_open),
     .vec_open_slot         (vec_open_slot),
@@ -245,6 +250,7 @@
     .vec_close_op          (vec_close_op),
     .vec_close_max_entries (vec_close_max_entries),
     .vec_close_tag         (vec_close_tag),
+    .vec_close_engine      (vec_close_engine),
     .pl_wr_en              (pl_wr_en),
     .pl_wr_slot            (pl_wr_slot),
     .pl_wr_row             (pl_wr_row),
@@ -374,6 +380,7 @@
     .pk_ctx_op           (pk_ctx_op),
     .pk_ctx_max_entries  (pk_ctx_max_entries),
     .pk_ctx_tag          (pk_ctx_tag),
+    .pk_ctx_engine       (pk_ctx_engine),
     .pk_ctx_seq          (pk_ctx_seq),
     .pk_slot_done        (pk_slot_done),
     .pk_slot_done_slot   (pk_slot_done_slot),
@@ -430,6 +437,7 @@
     .vec_close_op          (vec_close_op),
     .vec_close_max_entries (vec_close_max_entries),
     .vec_close_tag         (vec_close_tag),
+    .vec_close_engine      (vec_close_engine),
     .runs_written          (runs_written),
     .runs_written_slot     (runs_written_slot),
     .pass_start            (pass_start),
@@ -445,6 +453,7 @@
     .pk_ctx_op             (pk_ctx_op),
     .pk_ctx_max_entries    (pk_ctx_max_entries),
     .pk_ctx_tag            (pk_ctx_tag),
+    .pk_ctx_engine         (pk_ctx_engine),
     .pk_ctx_seq            (pk_ctx_seq),
     .pk_slot_done          (pk_slot_done),
     .pk_slot_done_slot     (pk_slot_done_slot),
@@ -471,6 +480,7 @@
     .reg_enable      (reg_enable),
     .reg_max_entries (reg_max_entries),
     .reg_tag         (reg_tag),
+    .reg_engine      (reg_engine),
     .reg_written     (reg_written),
     .snap_vectors    (snap_vectors),
     .snap_packets    (snap_packets),
@@ -486,6 +496,7 @@
     .reg_enable      (reg_enable),
     .reg_max_entries (reg_max_entries),
     .reg_tag         (reg_tag),
+    .reg_engine      (reg_engine),
     .reg_written     (reg_written),
     .snap_vectors    (snap_vectors),
     .snap_packets    (snap_packets),
@@ -499,6 +510,7 @@
     .cfg_enable      (cfg_enable),
     .cfg_max_entries (cfg_max_entries),
     .cfg_tag         (cfg_tag),
+    .cfg_engine      (cfg_engine),
     .stat_vectors    (stat_vectors),
     .stat_packets    (stat_packets),
     .stat_elements   (stat_elements),

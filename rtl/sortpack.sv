// Vector scatter sort-and-pack engine.
module sortpack (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // host port
  input  logic [255:0] host_tdata,
  input  logic         host_tvalid,
  input  logic         host_tlast,
  input  logic [2:0]   host_tuser,
  output logic         host_tready,

  // transmit port
  output logic [255:0] tx_tdata,
  output logic         tx_tvalid,
  output logic         tx_tlast,
  output logic [0:0]   tx_tuser,
  input  logic         tx_tready,

  // configuration ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,           // joined to the chains when they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Widths of the leaf buses, equal to the sort core's default
  localparam int MERGE_WAYS = 8;

  // Resets and gated clocks
  logic core_reset;
  logic ring_reset;
  logic clk_ingress;
  logic clk_xbar;
  logic clk_payload;
  logic clk_merge;
  logic clk_pack;
  logic gate_en_ingress;
  logic gate_en_xbar;
  logic gate_en_payload;
  logic gate_en_merge;
  logic gate_en_pack;
  logic ingress_busy;
  logic network_busy;
  logic pack_busy;

  // Configuration and status
  logic        cfg_valid;
  logic        cfg_enable;
  logic [5:0]  cfg_max_entries;
  logic [7:0]  cfg_tag;
  logic        reg_enable;
  logic [5:0]  reg_max_entries;
  logic [7:0]  reg_tag;
  logic        reg_written;
  logic [31:0] snap_vectors;
  logic [31:0] snap_packets;
  logic [31:0] snap_elements;
  logic        event_overlong;
  logic        event_truncated;
  logic [31:0] stat_vectors;
  logic [31:0] stat_packets;
  logic [31:0] stat_elements;
  logic [7:0]  stat_overlong;
  logic [7:0]  stat_truncated;

  // Ingress and sequencer
  logic [1:0]  slot_free;
  logic        vec_open;
  logic        vec_open_slot;
  logic        vec_close;
  logic        vec_close_slot;
  logic [8:0]  vec_close_count;
  logic        vec_close_op;
  logic [5:0]  vec_close_max_entries;
  logic [7:0]  vec_close_tag;
  logic        runs_written;
  logic        runs_written_slot;

  // Ingress to network
  logic             grp_valid;
  logic [7:0][63:0] grp_records;
  logic [3:0]       grp_count;
  logic [4:0]       grp_run;
  logic             grp_slot;
  logic             grp_last;
  logic             grp_ready;

  // Network writes
  logic [1:0]       net_wr_valid;
  logic [1:0][2:0]  net_wr_bank;
  logic [1:0][6:0]  net_wr_row;
  logic [1:0][55:0] net_wr_key;
  logic [1:0]       net_wr_grant;

  // Pass control
  logic       pass_start;
  logic       pass_slot;
  logic       pass_src_buffer;
  logic       pass_first;
  logic       pass_last;
  logic [8:0] pass_count;
  logic [9:0] pass_run_length;
  logic       pass_done;

  // Leaves
  logic [MERGE_WAYS-1:0]       leaf_req_valid;
  logic [MERGE_WAYS-1:0][2:0]  leaf_req_bank;
  logic [MERGE_WAYS-1:0][6:0]  leaf_req_row;
  logic [MERGE_WAYS-1:0]       leaf_req_grant;
  logic [MERGE_WAYS-1:0]       leaf_ret_valid;
  logic [MERGE_WAYS-1:0][55:0] leaf_ret_key;
  logic [MERGE_WAYS-1:0]       leaf_head_valid;
  logic [MERGE_WAYS-1:0]       leaf_head_end;
  logic [MERGE_WAYS-1:0][55:0] leaf_head_key;
  logic [MERGE_WAYS-1:0]       leaf_pop;

  // Merge write-back
  logic        wb_valid;
  logic [2:0]  wb_bank;
  logic [6:0]  wb_row;
  logic [55:0] wb_key;

  // Merge to pack
  logic        mrg_valid;
  logic [63:0] mrg_record;
  logic        mrg_end;
  logic        mrg_ready;
  logic        pk_ctx_push;
  logic        pk_ctx_slot;
  logic        pk_ctx_op;
  logic [5:0]  pk_ctx_max_entries;
  logic [7:0]  pk_ctx_tag;
  logic [7:0]  pk_ctx_seq;
  logic        pk_slot_done;
  logic        pk_slot_done_slot;

  // Payload
  logic [1:0]       pl_wr_en;
  logic             pl_wr_slot;
  logic [6:0]       pl_wr_row;
  logic [1:0][63:0] pl_wr_data;
  logic             pl_rd_en;
  logic             pl_rd_slot;
  logic [7:0]       pl_rd_index;
  logic [63:0]      pl_rd_data;

  // Staging
  logic         stage_body_valid;
  logic [7:0]   stage_body_position;
  logic [255:0] stage_body_data;
  logic         stage_body_taken;
  logic         stage_head_valid;
  logic [7:0]   stage_head_position;
  logic [71:0]  stage_head_data;
  logic         stage_head_taken;
  logic [8:0]   stage_read_pointer;
  logic         stage_busy;

  // RESETS
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .bypass     (scan_mode),
    .reset      (core_reset)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .bypass     (scan_mode),
    .reset      (ring_reset)
  );

  // CLOCK GATES
  // Every gate is open while the core reset lasts, so each gated register
  // sees its synchronous reset.
  clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (gate_en_ingress | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  clock_gate u_gate_xbar (
    .clk         (clk),
    .enable      (gate_en_xbar | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_xbar)
  );

  clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (gate_en_payload | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_payload)
  );

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (gate_en_merge | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (gate_en_pack | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_pack)
  );

  // INGRESS BRANCH
  ingress u_ingress (
    .clk                   (clk_ingress),
    .core_reset            (core_reset),
    .host_tdata            (host_tdata),
    .host_tvalid           (host_tvalid),
    .host_tlast            (host_tlast),
    .host_tuser            (host_tuser),
    .host_tready           (host_tready),
    .cfg_valid             (cfg_valid),
    .cfg_enable            (cfg_enable),
    .cfg_max_entries       (cfg_max_entries),
    .cfg_tag               (cfg_tag),
    .slot_free             (slot_free),
    .vec_open              (vec_open),
    .vec_open_slot         (vec_open_slot),
    .vec_close             (vec_close),
    .vec_close_slot        (vec_close_slot),
    .vec_close_count       (vec_close_count),
    .vec_close_op          (vec_close_op),
    .vec_close_max_entries (vec_close_max_entries),
    .vec_close_tag         (vec_close_tag),
    .pl_wr_en              (pl_wr_en),
    .pl_wr_slot            (pl_wr_slot),
    .pl_wr_row             (pl_wr_row),
    .pl_wr_data            (pl_wr_data),
    .grp_valid             (grp_valid),
    .grp_records           (grp_records),
    .grp_count             (grp_count),
    .grp_run               (grp_run),
    .grp_slot              (grp_slot),
    .grp_last              (grp_last),
    .grp_ready             (grp_ready),
    .ingress_busy          (ingress_busy),
    .stat_elements         (stat_elements),
    .stat_overlong         (stat_overlong),
    .stat_truncated        (stat_truncated)
  );

  sort_network u_network (
    .clk               (clk_ingress),
    .core_reset        (core_reset),
    .grp_valid         (grp_valid),
    .grp_records       (grp_records),
    .grp_count         (grp_count),
    .grp_run           (grp_run),
    .grp_slot          (grp_slot),
    .grp_last          (grp_last),
    .grp_ready         (grp_ready),
    .runs_written      (runs_written),
    .runs_written_slot (runs_written_slot),
    .network_busy      (network_busy),
    .net_wr_valid      (net_wr_valid),
    .net_wr_bank       (net_wr_bank),
    .net_wr_row        (net_wr_row),
    .net_wr_key        (net_wr_key),
    .net_wr_grant      (net_wr_grant)
  );

  // CROSSBAR BRANCH
  bank_xbar u_xbar (
    .clk            (clk_xbar),
    .core_reset     (core_reset),
    .leaf_req_valid (leaf_req_valid),
    .leaf_req_bank  (leaf_req_bank),
    .leaf_req_row   (leaf_req_row),
    .leaf_req_grant (leaf_req_grant),
    .leaf_ret_valid (leaf_ret_valid),
    .leaf_ret_key   (leaf_ret_key),
    .wb_valid       (wb_valid),
    .wb_bank        (wb_bank),
    .wb_row         (wb_row),
    .wb_key         (wb_key),
    .net_wr_valid   (net_wr_valid),
    .net_wr_bank    (net_wr_bank),
    .net_wr_row     (net_wr_row),
    .net_wr_key     (net_wr_key),
    .net_wr_grant   (net_wr_grant)
  );

  // MERGE BRANCH
  prefetch u_prefetch (
    .clk             (clk_merge),
    .core_reset      (core_reset),
    .pass_start      (pass_start),
    .pass_slot       (pass_slot),
    .pass_src_buffer (pass_src_buffer),
    .pass_first      (pass_first),
    .pass_count      (pass_count),
    .pass_run_length (pass_run_length),
    .leaf_req_valid  (leaf_req_valid),
    .leaf_req_bank   (leaf_req_bank),
    .leaf_req_row    (leaf_req_row),
    .leaf_req_grant  (leaf_req_grant),
    .leaf_ret_valid  (leaf_ret_valid),
    .leaf_ret_key    (leaf_ret_key),
    .leaf_head_valid (leaf_head_valid),
    .leaf_head_end   (leaf_head_end),
    .leaf_head_key   (leaf_head_key),
    .leaf_pop        (leaf_pop)
  );

  merge_tree u_merge (
    .clk             (clk_merge),
    .core_reset      (core_reset),
    .leaf_head_valid (leaf_head_valid),
    .leaf_head_end   (leaf_head_end),
    .leaf_head_key   (leaf_head_key),
    .leaf_pop        (leaf_pop),
    .pass_start      (pass_start),
    .pass_slot       (pass_slot),
    .pass_src_buffer (pass_src_buffer),
    .pass_last       (pass_last),
    .pass_count      (pass_count),
    .pass_done       (pass_done),
    .wb_valid        (wb_valid),
    .wb_bank         (wb_bank),
    .wb_row          (wb_row),
    .wb_key          (wb_key),
    .mrg_valid       (mrg_valid),
    .mrg_record      (mrg_record),
    .mrg_end         (mrg_end),
    .mrg_ready       (mrg_ready)
  );

  // PAYLOAD BRANCH
  payload_store u_payload (
    .clk         (clk_payload),
    .pl_wr_en    (pl_wr_en),
    .pl_wr_slot  (pl_wr_slot),
    .pl_wr_row   (pl_wr_row),
    .pl_wr_data  (pl_wr_data),
    .pl_rd_en    (pl_rd_en),
    .pl_rd_slot  (pl_rd_slot),
    .pl_rd_index (pl_rd_index),
    .pl_rd_data  (pl_rd_data)
  );

  // PACK BRANCH
  pack u_pack (
    .clk                 (clk_pack),
    .core_reset          (core_reset),
    .mrg_valid           (mrg_valid),
    .mrg_record          (mrg_record),
    .mrg_end             (mrg_end),
    .mrg_ready           (mrg_ready),
    .pk_ctx_push         (pk_ctx_push),
    .pk_ctx_slot         (pk_ctx_slot),
    .pk_ctx_op           (pk_ctx_op),
    .pk_ctx_max_entries  (pk_ctx_max_entries),
    .pk_ctx_tag          (pk_ctx_tag),
    .pk_ctx_seq          (pk_ctx_seq),
    .pk_slot_done        (pk_slot_done),
    .pk_slot_done_slot   (pk_slot_done_slot),
    .pl_rd_en            (pl_rd_en),
    .pl_rd_slot          (pl_rd_slot),
    .pl_rd_index         (pl_rd_index),
    .pl_rd_data          (pl_rd_data),
    .stage_body_valid    (stage_body_valid),
    .stage_body_position (stage_body_position),
    .stage_body_data     (stage_body_data),
    .stage_body_taken    (stage_body_taken),
    .stage_head_valid    (stage_head_valid),
    .stage_head_position (stage_head_position),
    .stage_head_data     (stage_head_data),
    .stage_head_taken    (stage_head_taken),
    .stage_read_pointer  (stage_read_pointer),
    .stage_busy          (stage_busy),
    .pack_busy           (pack_busy)
  );

  tx_stage u_tx (
    .clk                 (clk_pack),
    .core_reset          (core_reset),
    .stage_body_valid    (stage_body_valid),
    .stage_body_position (stage_body_position),
    .stage_body_data     (stage_body_data),
    .stage_body_taken    (stage_body_taken),
    .stage_head_valid    (stage_head_valid),
    .stage_head_position (stage_head_position),
    .stage_head_data     (stage_head_data),
    .stage_head_taken    (stage_head_taken),
    .stage_read_pointer  (stage_read_pointer),
    .stage_busy          (stage_busy),
    .tx_tdata            (tx_tdata),
    .tx_tvalid           (tx_tvalid),
    .tx_tlast            (tx_tlast),
    .tx_tuser            (tx_tuser),
    .tx_tready           (tx_tready),
    .stat_vectors        (stat_vectors),
    .stat_packets        (stat_packets)
  );

  // FREE-RUNNING BRANCH
  sequencer u_sequencer (
    .clk                   (clk),
    .core_reset            (core_reset),
    .host_tvalid           (host_tvalid),
    .slot_free             (slot_free),
    .vec_open              (vec_open),
    .vec_open_slot         (vec_open_slot),
    .vec_close             (vec_close),
    .vec_close_slot        (vec_close_slot),
    .vec_close_count       (vec_close_count),
    .vec_close_op          (vec_close_op),
    .vec_close_max_entries (vec_close_max_entries),
    .vec_close_tag         (vec_close_tag),
    .runs_written          (runs_written),
    .runs_written_slot     (runs_written_slot),
    .pass_start            (pass_start),
    .pass_slot             (pass_slot),
    .pass_src_buffer       (pass_src_buffer),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .pass_count            (pass_count),
    .pass_run_length       (pass_run_length),
    .pass_done             (pass_done),
    .pk_ctx_push           (pk_ctx_push),
    .pk_ctx_slot           (pk_ctx_slot),
    .pk_ctx_op             (pk_ctx_op),
    .pk_ctx_max_entries    (pk_ctx_max_entries),
    .pk_ctx_tag            (pk_ctx_tag),
    .pk_ctx_seq            (pk_ctx_seq),
    .pk_slot_done          (pk_slot_done),
    .pk_slot_done_slot     (pk_slot_done_slot),
    .ingress_busy          (ingress_busy),
    .network_busy          (network_busy),
    .pack_busy             (pack_busy),
    .gate_en_ingress       (gate_en_ingress),
    .gate_en_xbar          (gate_en_xbar),
    .gate_en_payload       (gate_en_payload),
    .gate_en_merge         (gate_en_merge),
    .gate_en_pack          (gate_en_pack)
  );

  // RING CLOCK
  ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .reg_enable      (reg_enable),
    .reg_max_entries (reg_max_entries),
    .reg_tag         (reg_tag),
    .reg_written     (reg_written),
    .snap_vectors    (snap_vectors),
    .snap_packets    (snap_packets),
    .snap_elements   (snap_elements),
    .event_overlong  (event_overlong),
    .event_truncated (event_truncated)
  );

  cfg_sync u_cfg (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .rst_n           (rst_n),
    .reg_enable      (reg_enable),
    .reg_max_entries (reg_max_entries),
    .reg_tag         (reg_tag),
    .reg_written     (reg_written),
    .snap_vectors    (snap_vectors),
    .snap_packets    (snap_packets),
    .snap_elements   (snap_elements),
    .event_overlong  (event_overlong),
    .event_truncated (event_truncated),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_rst_n      (ring_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_max_entries (cfg_max_entries),
    .cfg_tag         (cfg_tag),
    .stat_vectors    (stat_vectors),
    .stat_packets    (stat_packets),
    .stat_elements   (stat_elements),
    .stat_overlong   (stat_overlong),
    .stat_truncated  (stat_truncated)
  );

  // SCAN
  assign scan_out = 8'h00;

endmodule

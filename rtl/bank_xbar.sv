// Run banks with per-bank arbitration and equal-latency read return.
module bank_xbar #(
  parameter int MERGE_WAYS = 8
) (
  input  logic                            clk,
  input  logic                            core_reset,

  // leaf refill requests
  input  logic [MERGE_WAYS-1:0]           leaf_req_valid,
  input  logic [MERGE_WAYS-1:0][2:0]      leaf_req_bank,
  input  logic [MERGE_WAYS-1:0][6:0]      leaf_req_row,
  output logic [MERGE_WAYS-1:0]           leaf_req_grant,

  // read returns to the leaves
  output logic [MERGE_WAYS-1:0]           leaf_ret_valid,
  output logic [MERGE_WAYS-1:0][55:0]     leaf_ret_key,

  // merge write-back
  input  logic                            wb_valid,
  input  logic [2:0]                      wb_bank,
  input  logic [6:0]                      wb_row,
  input  logic [55:0]                     wb_key,

  // network write paths
  input  logic [1:0]                      net_wr_valid,
  input  logic [1:0][2:0]                 net_wr_bank,
  input  logic [1:0][6:0]                 net_wr_row,
  input  logic [1:0][55:0]                net_wr_key,
  output logic [1:0]                      net_wr_grant
);

  localparam int LEAF_BITS = (MERGE_WAYS > 1) ? $clog2(MERGE_WAYS) : 1;

  logic [7:0][MERGE_WAYS-1:0] leaf_grant_by_bank;
  logic [7:0][1:0]            net_grant_by_bank;

  // Bank ports
  logic [7:0]                 bank_ce;
  logic [7:0]                 bank_we;
  logic [7:0][6:0]            bank_addr;
  logic [7:0][63:0]           bank_wdata;
  logic [7:0][63:0]           bank_rdata;

  // Bank-side return registers
  logic [7:0]                 read_issued;
  logic [7:0][LEAF_BITS-1:0]  read_leaf;
  logic [7:0]                 bank_ret_valid;
  logic [7:0][LEAF_BITS-1:0]  bank_ret_leaf;
  logic [7:0][55:0]           bank_ret_key;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    logic                       wb_hit;
    logic [MERGE_WAYS-1:0]      leaf_hit;
    logic [MERGE_WAYS-1:0]      leaf_masked;
    logic [MERGE_WAYS-1:0]      leaf_pick;
    logic [MERGE_WAYS-1:0]      priority_mask;
    logic [LEAF_BITS-1:0]       leaf_index;
    logic                       leaf_any;
    logic                       leaf_read;
    logic [1:0]                 net_hit;
    logic                       net_pick;

    // REQUESTS FOR THIS BANK
    assign wb_hit = wb_valid & (wb_bank == 3'(b));

    for (genvar i = 0; i < MERGE_WAYS; i++) begin : g_hit
      assign leaf_hit[i] = leaf_req_valid[i] & (leaf_req_bank[i] == 3'(b));
    end

    for (genvar k = 0; k < 2; k++) begin : g_net_hit
      assign net_hit[k] = net_wr_valid[k] & (net_wr_bank[k] == 3'(b));
    end

    // ROUND-ROBIN LEAF PICK
    // Leaves above the last one served come first, then the lowest leaf.
    assign leaf_any    = |leaf_hit;
    assign leaf_read   = leaf_any & ~wb_hit;
    assign leaf_masked = leaf_hit & priority_mask;
    assign leaf_pick   = (|leaf_masked) ? (leaf_masked & (~leaf_masked + 1'b1)) : (leaf_hit & (~leaf_hit + 1'b1));

    always_comb begin
      leaf_index = '0;
      for (int i = 0; i < MERGE_WAYS; i++) begin
        if (leaf_pick[i]) begin
          leaf_index = leaf_index | LEAF_BITS'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        priority_mask <= '0;
      end else if (leaf_read) begin
        priority_mask <= ~((leaf_pick << 1) - 1'b1);
      end
    end

    // PRIORITY
    // Write-back first, then leaf reads, then network writes.
    assign leaf_grant_by_bank[b] = leaf_read ? leaf_pick : '0;
    assign net_pick              = ~net_hit[0];
    assign net_grant_by_bank[b]  = (wb_hit | leaf_any) ? 2'b00 : (net_hit[0] ? 2'b01 : {net_hit[1], 1'b0});

    // BANK PORT
    assign bank_ce[b] = wb_hit | leaf_any | (|net_hit);
    assign bank_we[b] = wb_hit | ~leaf_any;

    always_comb begin
      if (wb_hit) begin
        bank_addr[b] = wb_row;
      end else if (~leaf_any) begin
        bank_addr[b] = net_wr_row[net_pick];
      end else begin
        bank_addr[b] = '0;
        for (int i = 0; i < MERGE_WAYS; i++) begin
          if (leaf_pick[i]) begin
            bank_addr[b] = bank_addr[b] | leaf_req_row[i];
          end
        end
      end
    end

    assign bank_wdata[b] = wb_hit ? {wb_key, 8'h80} : {net_wr_key[net_pick], 8'h80};

    // BANK-SIDE RETURN
    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_issued[b]    <= 1'b0;
        bank_ret_valid[b] <= 1'b0;
      end else begin
        read_issued[b]    <= leaf_read;
        bank_ret_valid[b] <= read_issued[b];
      end
    end

    always_ff @(posedge clk) begin
      if (leaf_read) begin
        read_leaf[b] <= leaf_index;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issued[b]) begin
        bank_ret_leaf[b] <= read_leaf[b];
        bank_ret_key[b]  <= bank_rdata[b][63:8];
      end
    end

  end

  // GRANTS
  always_comb begin
    leaf_req_grant = '0;
    net_wr_grant   = '0;
    for (int b = 0; b < 8; b++) begin
      leaf_req_grant = leaf_req_grant | leaf_grant_by_bank[b];
      net_wr_grant   = net_wr_grant | net_grant_by_bank[b];
    end
  end

  // LEAF-SIDE RETURN
  // Every bank reaches every leaf through the same two registers, so all
  // returns take the same time and stay in request order.
  for (genvar i = 0; i < MERGE_WAYS; i++) begin : g_return

    logic [7:0]  match;
    logic [55:0] key;

    always_comb begin
      key = '0;
      for (int b = 0; b < 8; b++) begin
        match[b] = bank_ret_valid[b] & (bank_ret_leaf[b] == LEAF_BITS'(i));
        if (match[b]) begin
          key = key | bank_ret_key[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        leaf_ret_valid[i] <= 1'b0;
      end else begin
        leaf_ret_valid[i] <= |match;
      end
    end

    always_ff @(posedge clk) begin
      if (|match) begin
        leaf_ret_key[i] <= key;
      end
    end

  end

  // RUN BANKS
  sram_128x64 u_run_bank_0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_128x64 u_run_bank_1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_128x64 u_run_bank_2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_128x64 u_run_bank_3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_128x64 u_run_bank_4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_128x64 u_run_bank_5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  sram_128x64 u_run_bank_6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  sram_128x64 u_run_bank_7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

endmodule

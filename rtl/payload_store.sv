// Payload banks holding element data by slot and index.
module payload_store (
  input  logic             clk,

  // ingress writes, even and odd element of a beat
  input  logic [1:0]       pl_wr_en,
  input  logic             pl_wr_slot,
  input  logic [6:0]       pl_wr_row,
  input  logic [1:0][63:0] pl_wr_data,

  // pack reads
  input  logic             pl_rd_en,
  input  logic             pl_rd_slot,
  input  logic [7:0]       pl_rd_index,
  output logic [63:0]      pl_rd_data
);

  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][6:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic [1:0]       read_bank;

  // BANK ACCESS
  // Bank {slot, parity} holds row index[7:1]. Ingress and pack never use
  // the same slot at once, so a bank sees at most one access a cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic write_hit;
    logic read_hit;

    assign write_hit     = pl_wr_en[b % 2] & (pl_wr_slot == 1'(b / 2));
    assign read_hit      = pl_rd_en & ({pl_rd_slot, pl_rd_index[0]} == 2'(b));
    assign bank_ce[b]    = write_hit | read_hit;
    assign bank_we[b]    = write_hit;
    assign bank_addr[b]  = write_hit ? pl_wr_row : pl_rd_index[7:1];
    assign bank_wdata[b] = pl_wr_data[b % 2];

  end

  // BANKS
  sram_128x64 u_payload_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_128x64 u_payload_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_128x64 u_payload_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_128x64 u_payload_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (pl_rd_en) begin
      read_bank <= {pl_rd_slot, pl_rd_index[0]};
    end
  end

  assign pl_rd_data = bank_rdata[read_bank];

endmodule

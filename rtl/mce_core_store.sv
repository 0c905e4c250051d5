module mce_core_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // word access, read data the cycle after the read
  input  logic         rd_valid,
  input  logic [9:0]   rd_slot,
  output logic [127:0] rd_word,
  input  logic [31:0]  match_id,
  output logic         rd_match,
  input  logic         wr_valid,
  input  logic [9:0]   wr_slot,
  input  logic [127:0] wr_word,

  // slot allocator
  output logic         alloc_ready,
  output logic [9:0]   alloc_slot,
  input  logic         alloc_take,
  input  logic         free_valid,
  input  logic [9:0]   free_slot,
  output logic [10:0]  count
);

  // bank slot[1:0], address slot[9:2]
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_wdata [4];
  logic [127:0] bank_rdata [4];
  logic [1:0]   rd_bank;

  // free list threaded through free words, bits 9:0 next slot, bit 10 valid
  logic [10:0] high_water;
  logic [9:0]  free_head;
  logic        free_head_valid;
  logic [9:0]  free_next;
  logic        free_next_valid;
  logic        free_next_known;
  logic        fetch;
  logic        fetch_pending;
  logic [9:0]  fetch_slot;

  assign fetch = free_head_valid && !free_next_known && !fetch_pending
               && !rd_valid && !wr_valid && !free_valid && !alloc_take;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = rd_slot[9:2];
      bank_wdata[b] = wr_word;
      if (free_valid && (free_slot[1:0] == 2'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = free_slot[9:2];
        bank_wdata[b] = {117'd0, free_head_valid, free_head};
      end else if (wr_valid && (wr_slot[1:0] == 2'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = wr_slot[9:2];
      end else if (rd_valid && (rd_slot[1:0] == 2'(b))) begin
        bank_ce[b] = 1'b1;
      end else if (fetch && (free_head[1:0] == 2'(b))) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = free_head[9:2];
      end
    end
  end

  mce_sram_256x128 u_store_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mce_sram_256x128 u_store_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mce_sram_256x128 u_store_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mce_sram_256x128 u_store_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_bank <= rd_slot[1:0];
    end
  end

  assign rd_word = bank_rdata[rd_bank];

  // ID compare ahead of the bank select
  logic [3:0] bank_match;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_match[b] = bank_rdata[b][31:0] == match_id;
    end
  end

  assign rd_match = bank_match[rd_bank];

  // allocator
  logic [10:0] count_up;
  logic [10:0] count_down;

  assign count_up = count + 11'd1;
  assign count_down = count - 11'd1;

  assign alloc_ready = free_head_valid ? free_next_known : !high_water[10];
  assign alloc_slot = free_head_valid ? free_head : high_water[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_water <= 11'd0;
      free_head_valid <= 1'b0;
      free_next_known <= 1'b0;
      fetch_pending <= 1'b0;
      count <= 11'd0;
    end else begin
      fetch_pending <= fetch;
      if (fetch_pending && (fetch_slot == free_head) && free_head_valid) begin
        free_next <= bank_rdata[fetch_slot[1:0]][9:0];
        free_next_valid <= bank_rdata[fetch_slot[1:0]][10];
        free_next_known <= 1'b1;
      end
      if (alloc_take) begin
        if (free_head_valid) begin
          free_head <= free_next;
          free_head_valid <= free_next_valid;
          free_next_known <= 1'b0;
        end else begin
          high_water <= high_water + 11'd1;
        end
      end
      if (free_valid) begin
        free_head <= free_slot;
        free_head_valid <= 1'b1;
        free_next <= free_head;
        free_next_valid <= free_head_valid;
        free_next_known <= 1'b1;
      end
      if (alloc_take && !free_valid) begin
        count <= count_up;
      end else if (free_valid && !alloc_take) begin
        count <= count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_slot <= free_head;
    end
  end

endmodule

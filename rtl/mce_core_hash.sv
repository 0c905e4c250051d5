module mce_core_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        clear_done,

  // lookup, results two cycles after the request
  input  logic        look_valid,
  input  logic [31:0] look_id,
  input  logic [31:0] ahead_id,
  output logic [7:0]  look_hit,
  output logic [79:0] look_slot,
  output logic        look_full,

  // delete of the entry of one slot, three cycles
  input  logic        del_valid,
  input  logic [31:0] del_id,
  input  logic [9:0]  del_slot,
  output logic        del_busy,
  output logic        look_block,

  // insert into the least loaded candidate bucket of the last lookup
  input  logic        ins_valid,
  input  logic [9:0]  ins_slot
);

  function automatic logic [7:0] rotl(input logic [7:0] x, input int n);
    rotl = (x << n) | (x >> (8 - n));
  endfunction

  function automatic logic [31:0] bucket_index(input logic [31:0] id);
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;
    b0 = id[7:0];
    b1 = id[15:8];
    b2 = id[23:16];
    b3 = id[31:24];
    bucket_index[7:0] = b0 ^ b1 ^ b2 ^ b3;
    bucket_index[15:8] = b0 ^ rotl(b1, 1) ^ rotl(b2, 2) ^ rotl(b3, 3);
    bucket_index[23:16] = b0 ^ rotl(b1, 3) ^ rotl(b2, 6) ^ rotl(b3, 1);
    bucket_index[31:24] = b0 ^ rotl(b1, 5) ^ rotl(b2, 2) ^ rotl(b3, 7);
  endfunction

  function automatic logic [21:0] make_tag(input logic [31:0] id);
    make_tag = (id[21:0] == 22'd0) ? 22'd1 : id[21:0];
  endfunction

  // clear after reset
  logic [8:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_done = clear_count[8];

  // request decode
  logic [31:0] look_index;
  logic [31:0] del_index;

  // the bucket indices are computed a cycle ahead from the queue head, whose
  // ID is the lookup's ID in the next cycle
  always_ff @(posedge clk) begin
    look_index <= bucket_index(ahead_id);
  end
  assign del_index = bucket_index(del_id);

  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  // delete sequence
  logic        del_read;
  logic        del_write;
  logic [21:0] del_tag;
  logic [9:0]  del_slot_q;
  logic [31:0] del_index_q;
  logic [1:0]  del_bank;
  logic [63:0] del_word;

  // lookup state
  logic        look_read;
  logic [21:0] look_tag;
  logic [31:0] held_index;
  logic [63:0] held_word [4];
  logic [21:0] ins_tag;

  // least loaded bank of the held words
  logic [1:0] entries [4];
  logic [1:0] ins_bank;
  logic [1:0] ins_min;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      entries[b] = {1'b0, held_word[b][31:0] != 32'd0} + {1'b0, held_word[b][63:32] != 32'd0};
    end
    ins_bank = 2'd0;
    ins_min = entries[0];
    for (int b = 1; b < 4; b++) begin
      if (entries[b] < ins_min) begin
        ins_bank = 2'(b);
        ins_min = entries[b];
      end
    end
  end

  logic [63:0] ins_word;

  always_comb begin
    ins_word = held_word[ins_bank];
    if (ins_word[31:0] == 32'd0) begin
      ins_word[31:0] = {ins_tag, ins_slot};
    end else begin
      ins_word[63:32] = {ins_tag, ins_slot};
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = look_index[8*b +: 8];
      bank_wdata[b] = 64'd0;
      if (!clear_done) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = clear_count[7:0];
      end else if (del_write) begin
        if (del_bank == 2'(b)) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = 1'b1;
          bank_addr[b] = del_index_q[8*b +: 8];
          bank_wdata[b] = del_word;
        end
      end else if (ins_valid) begin
        if (ins_bank == 2'(b)) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = 1'b1;
          bank_addr[b] = held_index[8*b +: 8];
          bank_wdata[b] = ins_word;
        end
      end else if (del_valid) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = del_index[8*b +: 8];
      end else if (look_valid) begin
        bank_ce[b] = 1'b1;
      end
    end
  end

  mce_sram_256x64 u_hash_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mce_sram_256x64 u_hash_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mce_sram_256x64 u_hash_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mce_sram_256x64 u_hash_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // a lookup may read a bucket in the cycle before a delete writes it, so
  // the entry that the delete clears is masked out of the hits
  logic [7:0] gone;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      gone[e] = del_write && (del_bank == 2'(e / 2))
              && (held_index[8 * (e / 2) +: 8] == del_index_q[8 * (e / 2) +: 8])
              && (del_word[32 * (e % 2) +: 32] == 32'd0);
    end
  end

  // tag compare, registered after the read
  logic [7:0] tag_match;
  logic [7:0] slot_match;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      tag_match[e] = (bank_rdata[e / 2][32 * (e % 2) + 10 +: 22] == look_tag) && !gone[e];
      slot_match[e] = (bank_rdata[e / 2][32 * (e % 2) +: 32] != 32'd0)
                    && (bank_rdata[e / 2][32 * (e % 2) +: 32] == {del_tag, del_slot_q});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_read <= 1'b0;
      del_read <= 1'b0;
      del_write <= 1'b0;
      look_hit <= 8'd0;
    end else begin
      look_read <= look_valid && !del_valid && !ins_valid && !del_write && clear_done;
      del_read <= del_valid && !del_write && !ins_valid && clear_done;
      del_write <= 1'b0;
      if (del_read) begin
        del_write <= slot_match != 8'd0;
      end
      if (look_read) begin
        look_hit <= tag_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      look_tag <= make_tag(look_id);
      held_index <= look_index;
    end
    if (look_read) begin
      for (int b = 0; b < 4; b++) begin
        held_word[b] <= bank_rdata[b];
      end
      ins_tag <= look_tag;
    end
    if (del_valid) begin
      del_tag <= make_tag(del_id);
      del_slot_q <= del_slot;
      del_index_q <= del_index;
    end
    if (del_read) begin
      del_bank <= 2'd0;
      del_word <= bank_rdata[0];
      for (int e = 7; e >= 0; e--) begin
        if (slot_match[e]) begin
          del_bank <= 2'(e / 2);
          del_word <= bank_rdata[e / 2];
          if (e % 2 == 0) begin
            del_word[31:0] <= 32'd0;
          end else begin
            del_word[63:32] <= 32'd0;
          end
        end
      end
    end

    // keep the held buckets equal to the banks
    if (del_write && (held_index[8*del_bank +: 8] == del_index_q[8*del_bank +: 8])) begin
      held_word[del_bank] <= del_word;
    end
    if (ins_valid && !del_write) begin
      held_word[ins_bank] <= ins_word;
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      look_slot[10*e +: 10] = held_word[e / 2][32 * (e % 2) +: 10];
    end
  end

  assign look_full = (entries[0] == 2'd2) && (entries[1] == 2'd2) && (entries[2] == 2'd2) && (entries[3] == 2'd2);
  assign del_busy = del_read || del_write;
  assign look_block = del_write;

endmodule

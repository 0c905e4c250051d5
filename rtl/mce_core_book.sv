module mce_core_book (
  input  logic        clk,
  input  logic        rst_n,

  // both sides of one book
  input  logic [4:0]  book,
  output logic [1:0]  best_valid,
  output logic [31:0] best_price,
  output logic [51:0] best_quantity,
  output logic [15:0] best_level,
  output logic [19:0] best_head,
  output logic [19:0] best_tail,
  output logic [7:0]  owner,

  // best of one side
  input  logic        write_valid,
  input  logic [4:0]  write_book,
  input  logic        write_side,
  input  logic        write_best_valid,
  input  logic [15:0] write_price,
  input  logic [25:0] write_quantity,
  input  logic [7:0]  write_level,
  input  logic [9:0]  write_head,
  input  logic [9:0]  write_tail,

  // head order of one side of the next book
  input  logic [4:0]  peek_book,
  input  logic        peek_side,
  output logic        peek_valid,
  output logic [9:0]  peek_head,

  input  logic        owner_valid,
  input  logic [7:0]  owner_instrument,

  // register view
  input  logic [4:0]  select,
  output logic [9:0]  select_info
);

  logic [31:0] valid_flag [2];
  logic [15:0] price [2][32];
  logic [25:0] quantity [2][32];
  logic [7:0]  level [2][32];
  logic [9:0]  head [2][32];
  logic [9:0]  tail [2][32];
  logic [7:0]  instrument [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flag[0] <= 32'd0;
      valid_flag[1] <= 32'd0;
    end else if (write_valid) begin
      valid_flag[write_side][write_book] <= write_best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      price[write_side][write_book] <= write_price;
      quantity[write_side][write_book] <= write_quantity;
      level[write_side][write_book] <= write_level;
      head[write_side][write_book] <= write_head;
      tail[write_side][write_book] <= write_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 32; b++) begin
        instrument[b] <= 8'd0;
      end
    end else if (owner_valid) begin
      instrument[book] <= owner_instrument;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      best_valid[s] = valid_flag[s][book];
      best_price[16*s +: 16] = price[s][book];
      best_quantity[26*s +: 26] = quantity[s][book];
      best_level[8*s +: 8] = level[s][book];
      best_head[10*s +: 10] = head[s][book];
      best_tail[10*s +: 10] = tail[s][book];
    end
  end

  assign owner = instrument[book];
  assign peek_valid = valid_flag[peek_side][peek_book];
  assign peek_head = head[peek_side][peek_book];
  assign select_info = {valid_flag[1][select], valid_flag[0][select], instrument[select]};

endmodule

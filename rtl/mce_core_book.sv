module mce_core_book (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // both sides of the next command's book
  input  logic [4:0]  load_book,
  input  logic [31:0] load_select,
  output logic [1:0]  load_valid,
  output logic [31:0] load_price,
  output logic [51:0] load_quantity,
  output logic [15:0] load_level,
  output logic [19:0] load_head,
  output logic [19:0] load_tail,
  output logic [7:0]  load_owner,

  // best of one side, written a cycle later
  input  logic        write_valid,
  input  logic [4:0]  write_book,
  input  logic        write_side,
  input  logic        write_best_valid,
  input  logic [15:0] write_price,
  input  logic [25:0] write_quantity,
  input  logic [7:0]  write_level,
  input  logic [9:0]  write_head,
  input  logic [9:0]  write_tail,

  // owner of the acknowledged command's book
  input  logic        owner_valid,
  input  logic [4:0]  owner_book,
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

  // write register
  logic        held;
  logic [4:0]  held_book;
  logic        held_side;
  logic        held_best_valid;
  logic [15:0] held_price;
  logic [25:0] held_quantity;
  logic [7:0]  held_level;
  logic [9:0]  held_head;
  logic [9:0]  held_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      held_book <= write_book;
      held_side <= write_side;
      held_best_valid <= write_best_valid;
      held_price <= write_price;
      held_quantity <= write_quantity;
      held_level <= write_level;
      held_head <= write_head;
      held_tail <= write_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flag[0] <= 32'd0;
      valid_flag[1] <= 32'd0;
    end else if (held) begin
      valid_flag[held_side][held_book] <= held_best_valid;
    end
  end

  // one clock gate per field of each entry, opened by the held write's side and
  // book; the read muxes are sliced by field, so each gate's flops lie together
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar b = 0; b < 32; b++) begin : g_entry
      logic       entry_write;
      logic [4:0] field_clk;

      assign entry_write = held && (held_side == 1'(s)) && (held_book == 5'(b));

      for (genvar f = 0; f < 5; f++) begin : g_field
        mce_clock_gate u_field_gate (
          .clk     (clk),
          .enable  (entry_write),
          .scan_en (scan_en),
          .gclk    (field_clk[f])
        );
      end

      always_ff @(posedge field_clk[0]) begin
        price[s][b] <= held_price;
      end

      always_ff @(posedge field_clk[1]) begin
        quantity[s][b] <= held_quantity;
      end

      always_ff @(posedge field_clk[2]) begin
        level[s][b] <= held_level;
      end

      always_ff @(posedge field_clk[3]) begin
        head[s][b] <= held_head;
      end

      always_ff @(posedge field_clk[4]) begin
        tail[s][b] <= held_tail;
      end
    end
  end

  // owners; the gate is open through reset so that the reset value is loaded
  for (genvar b = 0; b < 32; b++) begin : g_owner
    logic owner_clk;

    mce_clock_gate u_owner_gate (
      .clk     (clk),
      .enable  (!rst_n || (owner_valid && (owner_book == 5'(b)))),
      .scan_en (scan_en),
      .gclk    (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      if (!rst_n)
        instrument[b] <= 8'd0;
      else
        instrument[b] <= owner_instrument;
    end
  end

  // the held write is passed on to a reader of its book
  logic [1:0] bypass;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bypass[s] = held && (held_book == load_book) && (held_side == 1'(s));
      load_valid[s] = bypass[s] ? held_best_valid : |(valid_flag[s] & load_select);
      load_price[16*s +: 16] = bypass[s] ? held_price : 16'd0;
      load_quantity[26*s +: 26] = bypass[s] ? held_quantity : 26'd0;
      load_level[8*s +: 8] = bypass[s] ? held_level : 8'd0;
      load_head[10*s +: 10] = bypass[s] ? held_head : 10'd0;
      load_tail[10*s +: 10] = bypass[s] ? held_tail : 10'd0;
      for (int b = 0; b < 32; b++) begin
        if (!bypass[s] && load_select[b]) begin
          load_price[16*s +: 16] = load_price[16*s +: 16] | price[s][b];
          load_quantity[26*s +: 26] = load_quantity[26*s +: 26] | quantity[s][b];
          load_level[8*s +: 8] = load_level[8*s +: 8] | level[s][b];
          load_head[10*s +: 10] = load_head[10*s +: 10] | head[s][b];
          load_tail[10*s +: 10] = load_tail[10*s +: 10] | tail[s][b];
        end
      end
    end
  end

  always_comb begin
    load_owner = 8'd0;
    for (int b = 0; b < 32; b++) begin
      if (load_select[b]) begin
        load_owner = load_owner | instrument[b];
      end
    end
    if (owner_valid && (owner_book == load_book)) begin
      load_owner = owner_instrument;
    end
  end
  assign select_info = {valid_flag[1][select], valid_flag[0][select], instrument[select]};

endmodule

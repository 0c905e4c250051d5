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
  logic [15:0] best_price [2][32];
  logic [25:0] best_quantity [2][32];
  logic [7:0]  best_level [2][32];
  logic [9:0]  best_head [2][32];
  logic [9:0]  best_tail [2][32];
  logic [7:0]  owner [32];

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
      logic        entry_write;
      logic [4:0]  field_clk;
      logic [15:0] price;
      logic [25:0] quantity;
      logic [7:0]  level;
      logic [9:0]  head;
      logic [9:0]  tail;

      assign entry_write = held && (held_side == 1'(s)) && (held_book == 5'(b));

      for (genvar f = 0; f < 5; f++) begin : g_field
        mce_clock_gate u_field_gate (
          .clk     (clk),
          .enable  (entry_write),
          .scan_en (scan_en),
          .gclk    (field_clk[f])
        );
      end

      // each field is a register of its entry rather than a word of one array, because some
      // readers leave an array that is written under several clocks as a memory
      always_ff @(posedge field_clk[0]) begin
        price <= held_price;
      end

      always_ff @(posedge field_clk[1]) begin
        quantity <= held_quantity;
      end

      always_ff @(posedge field_clk[2]) begin
        level <= held_level;
      end

      always_ff @(posedge field_clk[3]) begin
        head <= held_head;
      end

      always_ff @(posedge field_clk[4]) begin
        tail <= held_tail;
      end

      assign best_price[s][b] = price;
      assign best_quantity[s][b] = quantity;
      assign best_level[s][b] = level;
      assign best_head[s][b] = head;
      assign best_tail[s][b] = tail;
    end
  end

  // owners; the gate is open through reset so that the reset value is loaded
  for (genvar b = 0; b < 32; b++) begin : g_owner
    logic       owner_clk;
    logic [7:0] instrument;

    mce_clock_gate u_owner_gate (
      .clk     (clk),
      .enable  (!rst_n || (owner_valid && (owner_book == 5'(b)))),
      .scan_en (scan_en),
      .gclk    (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      if (!rst_n)
        instrument <= 8'd0;
      else
        instrument <= owner_instrument;
    end

    assign owner[b] = instrument;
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
          load_price[16*s +: 16] = load_price[16*s +: 16] | best_price[s][b];
          load_quantity[26*s +: 26] = load_quantity[26*s +: 26] | best_quantity[s][b];
          load_level[8*s +: 8] = load_level[8*s +: 8] | best_level[s][b];
          load_head[10*s +: 10] = load_head[10*s +: 10] | best_head[s][b];
          load_tail[10*s +: 10] = load_tail[10*s +: 10] | best_tail[s][b];
        end
      end
    end
  end

  always_comb begin
    load_owner = 8'd0;
    for (int b = 0; b < 32; b++) begin
      if (load_select[b]) begin
        load_owner = load_owner | owner[b];
      end
    end
    if (owner_valid && (owner_book == load_book)) begin
      load_owner = owner_instrument;
    end
  end
  assign select_info = {valid_flag[1][select], valid_flag[0][select], owner[select]};

endmodule

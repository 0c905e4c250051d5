module mce_top_book_merge #(
  parameter int NUM_PAIRS = 4
) (
  input  logic                       clk,
  input  logic                       rst_in_n,
  input  logic                       scan_en,

  // pair update links
  input  logic [NUM_PAIRS-1:0]       link_valid,
  input  logic [NUM_PAIRS-1:0][95:0] link_data,
  output logic [NUM_PAIRS-1:0]       link_credit,

  // publisher
  output logic                       book_valid,
  output logic [95:0]                book_data,
  input  logic                       book_credit,

  output logic                       credit_overflow
);

  import mce_pkg::*;

  localparam int SLICES = 4;
  localparam int SLICE_BITS = 96 / SLICES;

  // reset register at the foot, one cycle behind the band whatever the
  // number of pairs, so that no update leaves after the fifth edge
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // pair buffers with registered heads, each as deep as its link's credits
  logic [NUM_PAIRS-1:0]       next_valid;
  logic [NUM_PAIRS-1:0][95:0] head_data;
  logic [NUM_PAIRS-1:0]       pop;

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
    mce_top_fifo #(
      .WIDTH        (96),
      .DEPTH        (2 * (NUM_PAIRS - 1 - p) + 2),
      .FALL_THROUGH (1'b0),
      .SLICES       (SLICES)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (link_valid[p]),
      .push_data  (link_data[p]),
      .pop        (pop[p]),
      .head_valid (),
      .head_data  (head_data[p]),
      .next_valid (next_valid[p]),
      .full       ()
    );
  end

  // publisher credits
  logic       credit_q;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       send;

  always_ff @(posedge clk) begin
    credit_q <= book_credit;
  end

  assign credits_next = credits + 4'(credit_q) - 4'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(BOOK_CREDITS);
      credit_overflow <= 1'b0;
    end else begin
      if (credits_next > 4'(BOOK_CREDITS))
        credits <= 4'(BOOK_CREDITS);
      else
        credits <= credits_next;
      credit_overflow <= (credits_next > 4'(BOOK_CREDITS));
    end
  end

  // the pair that sends is chosen a cycle ahead, from the heads and credits
  // of the next cycle, so that the output register loads from the heads
  // through a registered select
  localparam int PAIR_BITS = (NUM_PAIRS > 1) ? $clog2(NUM_PAIRS) : 1;

  logic [PAIR_BITS-1:0] pointer;
  logic [PAIR_BITS-1:0] pick;
  logic                 found;
  logic                 upper_found;
  logic [PAIR_BITS-1:0] upper_pick;
  logic [PAIR_BITS-1:0] lower_pick;
  logic                 send_next;
  logic [NUM_PAIRS-1:0] choice;

  always_comb begin
    found = 1'b0;
    upper_found = 1'b0;
    upper_pick = '0;
    lower_pick = '0;
    for (int p = NUM_PAIRS - 1; p >= 0; p--) begin
      if (next_valid[p]) begin
        found = 1'b1;
        lower_pick = PAIR_BITS'(p);
      end
      if (next_valid[p] & (PAIR_BITS'(p) >= pointer)) begin
        upper_found = 1'b1;
        upper_pick = PAIR_BITS'(p);
      end
    end
    pick = upper_found ? upper_pick : lower_pick;
  end

  assign send_next = found & (credits_next != '0);

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++)
      choice[p] = send_next & (pick == PAIR_BITS'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      pop <= '0;
      send <= 1'b0;
      link_credit <= '0;
    end else begin
      if (send_next)
        pointer <= (pick == PAIR_BITS'(NUM_PAIRS - 1)) ? '0 : pick + 1'b1;
      pop <= choice;
      send <= send_next;
      link_credit <= pop;
    end
  end

  // the port's valid clears from the reset copy itself, one edge ahead of the
  // foot register, so that a fall of rst_n captured one edge late still ends
  // the updates by the fifth edge
  always_ff @(posedge clk) begin
    if (!rst_in_n)
      book_valid <= 1'b0;
    else
      book_valid <= send;
  end

  // publisher port register; each slice has its own copy of the choice to
  // keep the select fan-out low
  logic data_clk;

  mce_clock_gate u_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [NUM_PAIRS-1:0]  select;
    logic [SLICE_BITS-1:0] word;

    always_ff @(posedge clk) begin
      if (!rst_n)
        select <= '0;
      else
        select <= choice;
    end

    always_comb begin
      word = '0;
      for (int p = 0; p < NUM_PAIRS; p++)
        word = word | ({SLICE_BITS{select[p]}} & head_data[p][s*SLICE_BITS+:SLICE_BITS]);
    end

    always_ff @(posedge data_clk) begin
      book_data[s*SLICE_BITS+:SLICE_BITS] <= word;
    end
  end

endmodule

module mce_top_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit FALL_THROUGH = 1'b1,
  parameter int SLICES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic             full
);

  // the oldest word is kept in a head register, the others in a ring of
  // DEPTH - 1 entries, so that no read multiplexer lies behind the head
  localparam int RING = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam int PTR_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLICE_BITS = (WIDTH + SLICES - 1) / SLICES;

  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  single;
  logic [WIDTH-1:0]      head;

  // occupancy; the outcomes are prepared from the registers so that push and
  // pop, which come late from the arbiters, only select among them
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_next;
  logic                  empty_next;
  logic                  single_next;

  assign count_up = count + 1'b1;
  assign count_down = empty ? count : count - 1'b1;

  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_up;
      2'b01: count_next = count_down;
      default: count_next = count;
    endcase
  end

  assign empty_next = (push == pop) ? empty : (!push & (count_down == '0));
  assign single_next = (push == pop) ? single : (push ? empty : (count_down == COUNT_BITS'(1)));

  // a registered head holds a word in the next cycle exactly when the buffer
  // is not empty then
  assign next_valid = !empty_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      single <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      empty <= empty_next;
      single <= single_next;
      full <= (push == pop) ? full : (push & (count_up == COUNT_BITS'(DEPTH)));
    end
  end

  // head register: loaded from the ring when it holds a word, else from the
  // arriving one
  logic             ring_used;
  logic             head_load;
  logic             head_clk;
  logic             read_step;

  assign ring_used = !empty & !single;
  assign head_load = pop ? (ring_used | (single & push)) : (empty & push);
  assign read_step = pop & ring_used;

  mce_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // the read pointer copies of all slices share one gate once they reach 8
  // bits, which only the book merge's buffers do; the enable carries the pop,
  // so such a buffer needs a reader that pops from a register
  localparam bit SELECT_GATED = (RING * SLICES >= 8);

  logic select_clk;

  if (SELECT_GATED) begin : g_select_gate
    mce_clock_gate u_select_gate (
      .clk     (clk),
      .enable  (read_step | !rst_n),
      .scan_en (scan_en),
      .gclk    (select_clk)
    );
  end else begin : g_select_plain
    assign select_clk = 1'b0;
  end

  // each slice of the word has its own registered copies of the selects in
  // front of the head and at the output, so that no select net spans the
  // whole width
  logic [WIDTH-1:0] entry [RING];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < WIDTH) ? LOW + SLICE_BITS - 1 : WIDTH - 1;

    logic                ring_used_copy;
    logic [RING-1:0]     read_select;
    logic [HIGH-LOW:0]   oldest;
    logic [HIGH-LOW:0]   head_slice;

    always_ff @(posedge clk) begin
      if (!rst_n)
        ring_used_copy <= 1'b0;
      else
        ring_used_copy <= !empty_next & !single_next;
    end

    if (SELECT_GATED) begin : g_gated_select
      always_ff @(posedge select_clk) begin
        if (!rst_n)
          read_select <= RING'(1);
        else
          read_select <= (read_select << 1) | (read_select >> (RING - 1));
      end
    end else begin : g_plain_select
      always_ff @(posedge clk) begin
        if (!rst_n)
          read_select <= RING'(1);
        else if (read_step)
          read_select <= (read_select << 1) | (read_select >> (RING - 1));
      end
    end

    always_comb begin
      oldest = '0;
      for (int i = 0; i < RING; i++)
        oldest = oldest | ({(HIGH-LOW+1){read_select[i]}} & entry[i][HIGH:LOW]);
    end

    always_ff @(posedge head_clk) begin
      head_slice <= ring_used_copy ? oldest : push_data[HIGH:LOW];
    end

    assign head[HIGH:LOW] = head_slice;

    if (FALL_THROUGH) begin : g_fall_through
      logic empty_copy;

      always_ff @(posedge clk) begin
        if (!rst_n)
          empty_copy <= 1'b1;
        else
          empty_copy <= empty_next;
      end

      assign head_data[HIGH:LOW] = empty_copy ? push_data[HIGH:LOW] : head_slice;
    end else begin : g_registered
      assign head_data[HIGH:LOW] = head_slice;
    end
  end

  if (FALL_THROUGH) begin : g_valid_fall_through
    assign head_valid = !empty | push;
  end else begin : g_valid_registered
    assign head_valid = !empty;
  end

  // ring
  if (DEPTH > 1) begin : g_ring
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] write_ptr_step;
    logic                ring_write;

    assign write_ptr_step = (write_ptr == PTR_BITS'(RING - 1)) ? '0 : write_ptr + 1'b1;

    // a word goes to the ring when the head stays taken after this cycle
    assign ring_write = push & (pop ? ring_used : !empty);

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_ptr <= '0;
      else if (ring_write)
        write_ptr <= write_ptr_step;
    end

    // an arriving word is written into the free entry whether or not it
    // stays there, so that the enables do not wait for the pop
    for (genvar i = 0; i < RING; i++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      mce_clock_gate u_gate (
        .clk     (clk),
        .enable  (push & !empty & (write_ptr == PTR_BITS'(i))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end

      assign entry[i] = word;
    end
  end else begin : g_no_ring
    assign entry[0] = '0;
  end

endmodule

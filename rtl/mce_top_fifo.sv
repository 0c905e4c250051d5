module mce_top_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit FALL_THROUGH = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // the oldest word is kept in a head register, the others in a ring of
  // DEPTH - 1 entries, so that no read multiplexer lies behind the head
  localparam int RING = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam int PTR_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  single;
  logic [WIDTH-1:0]      head;

  if (FALL_THROUGH) begin : g_fall_through
    assign head_valid = !empty | push;
    assign head_data = empty ? push_data : head;
  end else begin : g_registered
    assign head_valid = !empty;
    assign head_data = head;
  end

  // occupancy; the outcomes are prepared from the registers so that push and
  // pop, which come late from the arbiters, only select among them
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_next;

  assign count_up = count + 1'b1;
  assign count_down = empty ? count : count - 1'b1;

  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_up;
      2'b01: count_next = count_down;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      single <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      empty <= (push == pop) ? empty : (!push & (count_down == '0));
      single <= (push == pop) ? single : (push ? empty : (count_down == COUNT_BITS'(1)));
      full <= (push == pop) ? full : (push & (count_up == COUNT_BITS'(DEPTH)));
    end
  end

  // head register: loaded from the ring when it holds a word, else from the
  // arriving one
  logic             ring_used;
  logic [WIDTH-1:0] ring_oldest;
  logic             head_load;
  logic             head_clk;

  assign ring_used = !empty & !single;
  assign head_load = pop ? (ring_used | (single & push)) : (empty & push);

  mce_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= ring_used ? ring_oldest : push_data;
  end

  // ring
  if (DEPTH > 1) begin : g_ring
    logic [PTR_BITS-1:0] read_ptr;
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr_step;
    logic [PTR_BITS-1:0] write_ptr_step;
    logic                ring_write;
    logic [WIDTH-1:0]    entry [RING];

    assign read_ptr_step = (read_ptr == PTR_BITS'(RING - 1)) ? '0 : read_ptr + 1'b1;
    assign write_ptr_step = (write_ptr == PTR_BITS'(RING - 1)) ? '0 : write_ptr + 1'b1;

    // a word goes to the ring when the head stays taken after this cycle
    assign ring_write = push & (pop ? ring_used : !empty);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_ptr <= '0;
        write_ptr <= '0;
      end else begin
        if (pop & ring_used)
          read_ptr <= read_ptr_step;
        if (ring_write)
          write_ptr <= write_ptr_step;
      end
    end

    always_comb begin
      ring_oldest = '0;
      for (int i = 0; i < RING; i++)
        if (read_ptr == PTR_BITS'(i))
          ring_oldest = entry[i];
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
    assign ring_oldest = '0;
  end

endmodule

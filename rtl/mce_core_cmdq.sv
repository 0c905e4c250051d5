module mce_core_cmdq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         push_valid,
  input  logic [124:0] push_data,
  output logic         overflow,
  output logic         head_valid,
  output logic [124:0] head_data,
  output logic [31:0]  head_book,
  input  logic         pop,
  output logic         credit
);

  logic [124:0] entry [8];
  logic [2:0]   rd_ptr;
  logic [2:0]   wr_ptr;
  logic [3:0]   used;
  logic [3:0]   credit_owed;
  logic         started;

  assign head_valid = used != 4'd0;
  assign overflow = push_valid && (used == 4'd8) && !pop;

  // the head is a register of its own, so that the dequeue logic starts at a
  // flop; both candidates are ready before the late pop
  logic         push_taken;
  logic [124:0] head_stay;
  logic [124:0] head_next;

  assign push_taken = push_valid && !overflow;
  assign head_stay = (push_taken && (wr_ptr == rd_ptr)) ? push_data : entry[rd_ptr];
  assign head_next = (push_taken && (wr_ptr == rd_ptr + 3'd1)) ? push_data : entry[rd_ptr + 3'd1];

  always_ff @(posedge clk) begin
    head_data <= pop ? head_next : head_stay;
  end

  // the head's book, decoded one-hot for the 32-way reads of the book flops
  localparam int BOOK_LO = mce_pkg::ORD_BOOK_LO - 40;

  logic [4:0] book_stay;
  logic [4:0] book_next;

  assign book_stay = head_stay[BOOK_LO +: 5];
  assign book_next = head_next[BOOK_LO +: 5];

  always_ff @(posedge clk) begin
    head_book <= 32'd1 << (pop ? book_next : book_stay);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= 3'd0;
      wr_ptr <= 3'd0;
      used <= 4'd0;
    end else begin
      if (push_valid && !overflow) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      used <= used + {3'd0, push_valid && !overflow} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && !overflow) begin
      entry[wr_ptr] <= push_data;
    end
  end

  // credits, the first eight once the hash is clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      credit_owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      credit <= credit_owed != 4'd0;
      if (start && !started) begin
        started <= 1'b1;
        credit_owed <= 4'd8;
      end else begin
        credit_owed <= credit_owed - {3'd0, credit_owed != 4'd0} + {3'd0, pop};
      end
    end
  end

endmodule

module mce_core_cmdq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         push_valid,
  input  logic [124:0] push_data,
  output logic         overflow,
  output logic         head_valid,
  output logic [124:0] head_data,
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
  assign head_data = entry[rd_ptr];
  assign overflow = push_valid && (used == 4'd8) && !pop;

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

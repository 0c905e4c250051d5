module mce_core_report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rpt_push,
  input  logic [127:0] rpt_word,
  output logic         rpt_space,
  input  logic         upd_push,
  input  logic [95:0]  upd_word,
  output logic         upd_space,
  input  logic         upd_reserve,
  output logic [1:0]   upd_reserve_index,
  input  logic         upd_fill,
  input  logic [1:0]   upd_fill_index,
  input  logic [95:0]  upd_fill_word,
  input  logic         upd_fill_keep,

  output logic         rpt_valid,
  output logic [127:0] rpt_data,
  input  logic         rpt_credit,
  output logic         upd_valid,
  output logic [95:0]  upd_data,
  input  logic         upd_credit,

  output logic         exec_sent,
  output logic         rpt_credit_overflow,
  output logic         upd_credit_overflow
);

  // reports go straight to the output register while a credit is left; the
  // top buffers them behind the credits, so the match unit holds otherwise
  logic [3:0] rpt_credits;

  assign rpt_space = rpt_credits != 4'd0;
  assign rpt_credit_overflow = rpt_credit && (rpt_credits == 4'd8) && !rpt_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_credits <= 4'd8;
      rpt_valid <= 1'b0;
      exec_sent <= 1'b0;
      rpt_data <= 128'd0;
    end else begin
      if (!rpt_credit_overflow) begin
        rpt_credits <= rpt_credits + {3'd0, rpt_credit} - {3'd0, rpt_push};
      end
      rpt_valid <= rpt_push;
      exec_sent <= rpt_push && (rpt_word[127:125] == mce_pkg::RPT_EXEC);
      if (rpt_push) begin
        rpt_data <= rpt_word;
      end
    end
  end

  // update queue; an entry can be reserved in command order and filled,
  // or dropped, once a posted level delete has found the next best level
  logic [95:0] upd_entry [4];
  logic [1:0]  upd_mark [4];
  logic [1:0]  upd_rd;
  logic [1:0]  upd_wr;
  logic [2:0]  upd_used;
  logic [3:0]  upd_credits;
  logic        upd_send;
  logic        upd_skip;
  logic        upd_take;

  localparam logic [1:0] MARK_WAIT = 2'd1;
  localparam logic [1:0] MARK_SEND = 2'd2;
  localparam logic [1:0] MARK_DROP = 2'd3;

  assign upd_space = upd_used != 3'd4;
  assign upd_reserve_index = upd_wr;
  assign upd_send = (upd_used != 3'd0) && (upd_mark[upd_rd] == MARK_SEND) && (upd_credits != 4'd0);
  assign upd_skip = (upd_used != 3'd0) && (upd_mark[upd_rd] == MARK_DROP);
  assign upd_take = upd_send || upd_skip;
  assign upd_credit_overflow = upd_credit && (upd_credits == 4'd8) && !upd_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_rd <= 2'd0;
      upd_wr <= 2'd0;
      upd_used <= 3'd0;
      upd_credits <= 4'd8;
      upd_valid <= 1'b0;
    end else begin
      if (upd_push || upd_reserve) begin
        upd_wr <= upd_wr + 2'd1;
      end
      if (upd_take) begin
        upd_rd <= upd_rd + 2'd1;
      end
      upd_used <= upd_used + {2'd0, upd_push || upd_reserve} - {2'd0, upd_take};
      if (!upd_credit_overflow) begin
        upd_credits <= upd_credits + {3'd0, upd_credit} - {3'd0, upd_send};
      end
      upd_valid <= upd_send;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_push || upd_reserve) begin
      upd_entry[upd_wr] <= upd_word;
      upd_mark[upd_wr] <= upd_push ? MARK_SEND : MARK_WAIT;
    end
    if (upd_fill) begin
      upd_entry[upd_fill_index] <= upd_fill_word;
      upd_mark[upd_fill_index] <= upd_fill_keep ? MARK_SEND : MARK_DROP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_data <= 96'd0;
    end else if (upd_send) begin
      upd_data <= upd_entry[upd_rd];
    end
  end

endmodule

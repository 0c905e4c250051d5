module mce_top_pair_merge #(
  parameter int REPORT_LINK_CREDITS = 8,
  parameter int UPDATE_LINK_CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // cores of the pair, 0 west and 1 east
  input  logic [1:0]       rpt_valid,
  input  logic [1:0][127:0] rpt_data,
  output logic [1:0]       rpt_credit,
  input  logic [1:0]       upd_valid,
  input  logic [1:0][95:0] upd_data,
  output logic [1:0]       upd_credit,

  // pair report link, north
  output logic             link_rpt_valid,
  output logic [128:0]     link_rpt_data,
  input  logic             link_rpt_credit,

  // pair update link, south
  output logic             link_upd_valid,
  output logic [95:0]      link_upd_data,
  input  logic             link_upd_credit
);

  import mce_pkg::*;

  // each core's outputs go straight into a capture register, because the
  // core's pins lie far across the spine; the capture register and a
  // fall-through buffer one entry shorter hold one word per core credit
  logic [1:0]        rpt_head_valid;
  logic [1:0][127:0] rpt_head_data;
  logic [1:0]        rpt_pop;
  logic [1:0]        upd_head_valid;
  logic [1:0][95:0]  upd_head_data;
  logic [1:0]        upd_pop;

  for (genvar k = 0; k < 2; k++) begin : g_core
    logic         rpt_captured;
    logic [127:0] rpt_capture;
    logic         rpt_capture_clk;
    logic         rpt_full;
    logic         rpt_push;
    logic         upd_captured;
    logic [95:0]  upd_capture;
    logic         upd_capture_clk;
    logic         upd_full;
    logic         upd_push;

    // a captured word waits while the buffer is full; no new word can arrive
    // then, since the core has no credit left
    assign rpt_push = rpt_captured & !rpt_full;
    assign upd_push = upd_captured & !upd_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rpt_captured <= 1'b0;
        upd_captured <= 1'b0;
      end else begin
        rpt_captured <= rpt_valid[k] | (rpt_captured & rpt_full);
        upd_captured <= upd_valid[k] | (upd_captured & upd_full);
      end
    end

    mce_clock_gate u_rpt_capture_gate (
      .clk     (clk),
      .enable  (rpt_valid[k]),
      .scan_en (scan_en),
      .gclk    (rpt_capture_clk)
    );

    always_ff @(posedge rpt_capture_clk) begin
      rpt_capture <= rpt_data[k];
    end

    mce_clock_gate u_upd_capture_gate (
      .clk     (clk),
      .enable  (upd_valid[k]),
      .scan_en (scan_en),
      .gclk    (upd_capture_clk)
    );

    always_ff @(posedge upd_capture_clk) begin
      upd_capture <= upd_data[k];
    end

    mce_top_fifo #(
      .WIDTH        (128),
      .DEPTH        (RPT_CREDITS - 1),
      .FALL_THROUGH (1'b1)
    ) u_report_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (rpt_push),
      .push_data  (rpt_capture),
      .pop        (rpt_pop[k]),
      .head_valid (rpt_head_valid[k]),
      .head_data  (rpt_head_data[k]),
      .next_valid (),
      .full       (rpt_full)
    );

    mce_top_fifo #(
      .WIDTH        (96),
      .DEPTH        (UPD_CREDITS - 1),
      .FALL_THROUGH (1'b1)
    ) u_update_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (upd_push),
      .push_data  (upd_capture),
      .pop        (upd_pop[k]),
      .head_valid (upd_head_valid[k]),
      .head_data  (upd_head_data[k]),
      .next_valid (),
      .full       (upd_full)
    );
  end

  // core credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_credit <= '0;
      upd_credit <= '0;
    end else begin
      rpt_credit <= rpt_pop;
      upd_credit <= upd_pop;
    end
  end

  // report link
  localparam int RC_BITS = $clog2(REPORT_LINK_CREDITS + 1);

  logic [RC_BITS-1:0] rpt_link_count;
  logic [RC_BITS-1:0] rpt_link_count_next;
  logic               rpt_link_ready;
  logic               rpt_turn;
  logic               rpt_pick;
  logic               rpt_send;
  logic               rpt_link_clk;

  assign rpt_pick = rpt_head_valid[1] & (!rpt_head_valid[0] | rpt_turn);
  assign rpt_send = rpt_link_ready & (|rpt_head_valid);
  assign rpt_pop[0] = rpt_send & !rpt_pick;
  assign rpt_pop[1] = rpt_send & rpt_pick;
  assign rpt_link_count_next = rpt_link_count + RC_BITS'(link_rpt_credit) - RC_BITS'(rpt_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_link_count <= RC_BITS'(REPORT_LINK_CREDITS);
      rpt_link_ready <= 1'b1;
      rpt_turn <= 1'b0;
      link_rpt_valid <= 1'b0;
    end else begin
      rpt_link_count <= rpt_link_count_next;
      rpt_link_ready <= (rpt_link_count_next != '0);
      if (rpt_send)
        rpt_turn <= !rpt_pick;
      link_rpt_valid <= rpt_send;
    end
  end

  mce_clock_gate u_rpt_link_gate (
    .clk     (clk),
    .enable  (rpt_send),
    .scan_en (scan_en),
    .gclk    (rpt_link_clk)
  );

  always_ff @(posedge rpt_link_clk) begin
    link_rpt_data <= {rpt_pick, rpt_head_data[rpt_pick]};
  end

  // update link
  localparam int UC_BITS = $clog2(UPDATE_LINK_CREDITS + 1);

  logic [UC_BITS-1:0] upd_link_count;
  logic [UC_BITS-1:0] upd_link_count_next;
  logic               upd_link_ready;
  logic               upd_turn;
  logic               upd_pick;
  logic               upd_send;
  logic               upd_link_clk;

  assign upd_pick = upd_head_valid[1] & (!upd_head_valid[0] | upd_turn);
  assign upd_send = upd_link_ready & (|upd_head_valid);
  assign upd_pop[0] = upd_send & !upd_pick;
  assign upd_pop[1] = upd_send & upd_pick;
  assign upd_link_count_next = upd_link_count + UC_BITS'(link_upd_credit) - UC_BITS'(upd_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_link_count <= UC_BITS'(UPDATE_LINK_CREDITS);
      upd_link_ready <= 1'b1;
      upd_turn <= 1'b0;
      link_upd_valid <= 1'b0;
    end else begin
      upd_link_count <= upd_link_count_next;
      upd_link_ready <= (upd_link_count_next != '0);
      if (upd_send)
        upd_turn <= !upd_pick;
      link_upd_valid <= upd_send;
    end
  end

  mce_clock_gate u_upd_link_gate (
    .clk     (clk),
    .enable  (upd_send),
    .scan_en (scan_en),
    .gclk    (upd_link_clk)
  );

  always_ff @(posedge upd_link_clk) begin
    link_upd_data <= upd_head_data[upd_pick];
  end

endmodule

module mce_top_ingress #(
  parameter int NUM_CORES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 early_rst_n,
  input  logic                 scan_en,

  // gateway
  input  logic                 ord_valid,
  input  logic [127:40]        ord_data,
  output logic                 ord_ready,

  // dispatch
  output logic                 skid_valid,
  output logic [127:40]        skid_head,
  output logic [7:0]           skid_instr_next,
  output logic                 stage_valid,
  output logic [127:40]        stage_data,
  input  logic                 stage_load,
  input  logic                 take,
  input  logic                 take_reject,
  input  logic [2:0]           take_core,
  input  logic [4:0]           take_book,
  input  logic                 cores_ready,

  // ingress register
  output logic [NUM_CORES-1:0] out_valid,
  output logic                 out_reject,
  output logic [164:40]        out_data,
  output logic [127:0]         reject_report,
  output logic [31:0]          next_sequence
);

  import mce_pkg::*;

  localparam int SKID_DEPTH = 4;

  // port capture; the reserved bits 39:0 stop here, and the cores get zero
  logic          capture_valid;
  logic          capture_ready;
  logic [127:40] capture_data;
  logic          push;

  always_ff @(posedge clk) begin
    capture_valid <= ord_valid;
    capture_ready <= ord_ready;
    capture_data <= ord_data;
  end

  assign push = capture_valid & capture_ready;

  // skid fifo, head in entry 0
  logic [127:40] skid [SKID_DEPTH];
  logic [2:0]    skid_count;
  logic [2:0]    skid_count_next;
  logic [2:0]    write_slot;
  logic          pop;

  assign pop = stage_load;
  assign write_slot = pop ? skid_count - 3'd1 : skid_count;
  assign skid_count_next = skid_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_count <= '0;
    else
      skid_count <= skid_count_next;
  end

  // an entry moves down on a pop and takes the arriving command when it is
  // the first free one; its data select does not depend on the pop
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic          shift;
    logic          load;
    logic          entry_clk;
    logic [127:40] word;

    if (i < SKID_DEPTH - 1) begin : g_shift
      assign shift = pop & (3'(i + 1) < skid_count);
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign load = push & (write_slot == 3'(i));

    mce_clock_gate u_gate (
      .clk     (clk),
      .enable  (shift | load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < SKID_DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        word <= (3'(i + 1) < skid_count) ? skid[i+1] : capture_data;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        word <= capture_data;
      end
    end

    assign skid[i] = word;
  end

  assign skid_valid = (skid_count != '0);
  assign skid_head = skid[0];

  // instrument at the head in the next cycle, for the registered lookup address
  always_comb begin
    if (pop)
      skid_instr_next = (skid_count > 3'd1) ? skid[1][CMD_INSTR_HI:CMD_INSTR_LO]
                                            : capture_data[CMD_INSTR_HI:CMD_INSTR_LO];
    else
      skid_instr_next = (skid_count != '0) ? skid[0][CMD_INSTR_HI:CMD_INSTR_LO]
                                           : capture_data[CMD_INSTR_HI:CMD_INSTR_LO];
  end

  // dispatch stage, where the command waits with its table entry looked up
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= 1'b1;
    else if (take)
      stage_valid <= 1'b0;
  end

  mce_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= skid[0];
  end

  // ready flop, cleared by the synchronizer stage ahead of the ingress reset
  // so that it is already low in the first cycle of a reset; the outcomes with
  // and without a pop are prepared from registers, and the late pop picks one
  logic [2:0] skid_demand;
  logic       room_if_pop;
  logic       room_if_hold;

  assign skid_demand = skid_count + 3'(push) + 3'(ord_ready);
  assign room_if_pop = (skid_demand < 3'(SKID_DEPTH + 1));
  assign room_if_hold = (skid_demand < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (!early_rst_n)
      ord_ready <= 1'b0;
    else
      ord_ready <= rst_n & cores_ready & (pop ? room_if_pop : room_if_hold);
  end

  // sequence stamp
  logic sequence_clk;

  mce_clock_gate u_sequence_gate (
    .clk     (clk),
    .enable  (take | !rst_n),
    .scan_en (scan_en),
    .gclk    (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n)
      next_sequence <= '0;
    else
      next_sequence <= next_sequence + 32'd1;
  end

  // ingress register
  logic ingress_clk;

  mce_clock_gate u_ingress_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    out_data <= {next_sequence, take_book, stage_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_reject <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CORES; c++)
        out_valid[c] <= take & !take_reject & (take_core == 3'(c));
      out_reject <= take & take_reject;
    end
  end

  // status 9 acknowledge for a cluster reject
  assign reject_report = {
    RPT_ACK,
    out_data[CMD_SIDE],
    out_data[CMD_INSTR_HI:CMD_INSTR_LO],
    out_data[CMD_ID_HI:CMD_ID_LO],
    REJ_INSTRUMENT,
    16'd0,
    16'd0,
    out_data[ORD_SEQ_HI:ORD_SEQ_LO],
    out_data[CMD_PART_HI:CMD_PART_LO],
    4'd0
  };

endmodule

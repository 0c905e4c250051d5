module mce_top_report_arbiter #(
  parameter int NUM_PAIRS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // pair report links
  input  logic [NUM_PAIRS-1:0]        link_valid,
  input  logic [NUM_PAIRS-1:0][128:0] link_data,
  output logic [NUM_PAIRS-1:0]        link_credit,

  // cluster rejects
  input  logic                        reject_valid,
  input  logic [127:0]                reject_data,
  output logic                        reject_credit,

  // lanes to the egress
  output logic [1:0]                  lane_valid,
  output logic [1:0][127:0]           lane_data,
  output logic [1:0][3:0]             lane_tag,
  input  logic [1:0]                  lane_pop,
  input  logic [1:0]                  taken,
  input  logic [1:0][3:0]             taken_tag
);

  localparam int SOURCES = NUM_PAIRS + 1;
  localparam int REJECT = NUM_PAIRS;
  localparam logic [3:0] REJECT_TAG = 4'(2 * NUM_PAIRS);
  localparam int REJECT_DEPTH = 4;
  localparam int LANE_DEPTH = 2;
  localparam int SOURCE_BITS = $clog2(SOURCES);

  // reports held per lane and core, in the lane buffer or the egress register
  localparam int TAGS = 2 * NUM_PAIRS + 1;

  logic [1:0][TAGS-1:0][1:0] held_count;
  logic [1:0][TAGS-1:0]      held;
  logic [1:0]                lane_full;
  logic [1:0]                lane_push;
  logic [1:0][SOURCES-1:0]   lane_grant;
  logic [1:0][3:0]           lane_tag_in;
  logic [1:0][127:0]         lane_data_in;

  for (genvar l = 0; l < 2; l++) begin : g_held
    for (genvar t = 0; t < TAGS; t++) begin : g_tag
      logic       enter;
      logic       leave;
      logic [1:0] count_next;

      assign enter = lane_push[l] & (lane_tag_in[l] == 4'(t));
      assign leave = taken[l] & (taken_tag[l] == 4'(t));
      assign count_next = held_count[l][t] + 2'(enter) - 2'(leave);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held_count[l][t] <= '0;
          held[l][t] <= 1'b0;
        end else begin
          held_count[l][t] <= count_next;
          held[l][t] <= (count_next != '0);
        end
      end
    end
  end

  // source buffers
  logic [SOURCES-1:0]        head_valid;
  logic [SOURCES-1:0][127:0] head_data;
  logic [SOURCES-1:0][3:0]   head_tag;
  logic [SOURCES-1:0]        source_pop;
  logic [1:0][SOURCES-1:0]   source_held;

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
    logic [128:0] head;

    mce_top_fifo #(
      .WIDTH        (129),
      .DEPTH        (2 * p + 2),
      .FALL_THROUGH (1'b1)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (link_valid[p]),
      .push_data  (link_data[p]),
      .pop        (source_pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (head),
      .full       ()
    );

    assign head_data[p] = head[127:0];
    assign head_tag[p] = {1'b0, 2'(p), head[128]};
    assign source_held[0][p] = head[128] ? held[0][2*p+1] : held[0][2*p];
    assign source_held[1][p] = head[128] ? held[1][2*p+1] : held[1][2*p];
  end

  mce_top_fifo #(
    .WIDTH        (128),
    .DEPTH        (REJECT_DEPTH),
    .FALL_THROUGH (1'b1)
  ) u_reject_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (reject_valid),
    .push_data  (reject_data),
    .pop        (source_pop[REJECT]),
    .head_valid (head_valid[REJECT]),
    .head_data  (head_data[REJECT]),
    .full       ()
  );

  assign head_tag[REJECT] = REJECT_TAG;
  assign source_held[0][REJECT] = held[0][TAGS-1];
  assign source_held[1][REJECT] = held[1][TAGS-1];

  // a head may take a lane with room when the other lane holds nothing of its core
  logic [1:0][SOURCES-1:0] eligible;

  assign eligible[0] = head_valid & {SOURCES{!lane_full[0]}} & ~source_held[1];
  assign eligible[1] = head_valid & {SOURCES{!lane_full[1]}} & ~source_held[0];

  // round robin: the first source at or above the pointer, else the first one
  function automatic logic [SOURCES-1:0] round_robin(
    input logic [SOURCES-1:0]     request,
    input logic [SOURCE_BITS-1:0] start
  );
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] lower;
    logic               upper_done;
    logic               lower_done;

    upper = '0;
    lower = '0;
    upper_done = 1'b0;
    lower_done = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!upper_done & request[s] & (SOURCE_BITS'(s) >= start)) begin
        upper[s] = 1'b1;
        upper_done = 1'b1;
      end
      if (!lower_done & request[s]) begin
        lower[s] = 1'b1;
        lower_done = 1'b1;
      end
    end
    return upper_done ? upper : lower;
  endfunction

  // the first grant takes lane 0 when it can, the second the other lane
  logic [SOURCE_BITS-1:0] pointer;
  logic [SOURCES-1:0]     first_grant;
  logic                   first_lane;
  logic [SOURCES-1:0]     second_grant;
  logic [SOURCES-1:0]     last_grant;
  logic [SOURCE_BITS-1:0] next_pointer;

  assign first_grant = round_robin(eligible[0] | eligible[1], pointer);
  assign first_lane = !(|(first_grant & eligible[0]));
  assign second_grant = round_robin((first_lane ? eligible[0] : eligible[1]) & ~first_grant, pointer);

  assign lane_grant[0] = first_lane ? second_grant : first_grant;
  assign lane_grant[1] = first_lane ? first_grant : second_grant;
  assign lane_push[0] = |lane_grant[0];
  assign lane_push[1] = |lane_grant[1];
  assign source_pop = first_grant | second_grant;
  assign last_grant = (|second_grant) ? second_grant : first_grant;

  always_comb begin
    next_pointer = pointer;
    for (int s = 0; s < SOURCES; s++)
      if (last_grant[s])
        next_pointer = (s == SOURCES - 1) ? '0 : SOURCE_BITS'(s + 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else
      pointer <= next_pointer;
  end

  // credits back to the links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= '0;
      reject_credit <= 1'b0;
    end else begin
      link_credit <= source_pop[NUM_PAIRS-1:0];
      reject_credit <= source_pop[REJECT];
    end
  end

  // lane buffers
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [131:0] lane_head;

    always_comb begin
      lane_tag_in[l] = '0;
      lane_data_in[l] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (lane_grant[l][s]) begin
          lane_tag_in[l] = head_tag[s];
          lane_data_in[l] = head_data[s];
        end
      end
    end

    mce_top_fifo #(
      .WIDTH        (132),
      .DEPTH        (LANE_DEPTH),
      .FALL_THROUGH (1'b0)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_push[l]),
      .push_data  ({lane_tag_in[l], lane_data_in[l]}),
      .pop        (lane_pop[l]),
      .head_valid (lane_valid[l]),
      .head_data  (lane_head),
      .full       (lane_full[l])
    );

    assign lane_tag[l] = lane_head[131:128];
    assign lane_data[l] = lane_head[127:0];
  end

endmodule

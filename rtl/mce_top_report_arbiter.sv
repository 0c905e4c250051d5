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

  // reports held per lane and core, in the lane buffer or the egress register
  localparam int TAGS = 2 * NUM_PAIRS + 1;

  logic [1:0][TAGS-1:0][1:0] held_count;
  logic [1:0][TAGS-1:0]      held;
  logic [1:0]                lane_full;
  logic [1:0]                lane_push;
  logic [1:0][SOURCES-1:0]   lane_grant;
  logic [1:0][3:0]           lane_tag_in;
  logic [1:0][127:0]         lane_data_in;
  logic [1:0][TAGS-1:0]      lane_enter;

  for (genvar l = 0; l < 2; l++) begin : g_held
    for (genvar t = 0; t < TAGS; t++) begin : g_tag
      logic       enter;
      logic       leave;
      logic [1:0] count_next;

      assign enter = lane_enter[l][t];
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
  logic [NUM_PAIRS-1:0]      head_core;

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
      .next_valid (),
      .full       ()
    );

    assign head_data[p] = head[127:0];
    assign head_tag[p] = {1'b0, 2'(p), head[128]};
    assign head_core[p] = head[128];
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
    .next_valid (),
    .full       ()
  );

  assign head_tag[REJECT] = REJECT_TAG;

  // per-core eligibility for each lane, from registers: the lane has room
  // and the other lane holds nothing of the core
  logic [1:0][TAGS-1:0]    tag_ok;
  logic [1:0][SOURCES-1:0] eligible;

  assign tag_ok[0] = {TAGS{!lane_full[0]}} & ~held[1];
  assign tag_ok[1] = {TAGS{!lane_full[1]}} & ~held[0];

  for (genvar l = 0; l < 2; l++) begin : g_eligible
    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
      assign eligible[l][p] = head_valid[p] & (head_core[p] ? tag_ok[l][2*p+1] : tag_ok[l][2*p]);
    end

    assign eligible[l][REJECT] = head_valid[REJECT] & tag_ok[l][TAGS-1];
  end

  // round robin over a mask of the sources at or above the pointer: the first
  // request in the mask, else the first request
  function automatic logic [SOURCES-1:0] first_of(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] result;
    logic               seen;

    result = '0;
    seen = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      result[s] = request[s] & !seen;
      seen = seen | request[s];
    end
    return result;
  endfunction

  function automatic logic [SOURCES-1:0] second_of(input logic [SOURCES-1:0] request);
    logic [SOURCES-1:0] result;
    logic               seen;
    logic               seen_twice;

    result = '0;
    seen = 1'b0;
    seen_twice = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      result[s] = request[s] & seen & !seen_twice;
      seen_twice = seen_twice | (seen & request[s]);
      seen = seen | request[s];
    end
    return result;
  endfunction

  function automatic logic [SOURCES-1:0] round_robin(
    input logic [SOURCES-1:0] request,
    input logic [SOURCES-1:0] mask
  );
    return (|(request & mask)) ? first_of(request & mask) : first_of(request);
  endfunction

  // the second request in the same order, built beside the first rather than
  // after it
  function automatic logic [SOURCES-1:0] round_robin_second(
    input logic [SOURCES-1:0] request,
    input logic [SOURCES-1:0] mask
  );
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] lower;

    upper = request & mask;
    lower = request & ~mask;
    if (|second_of(upper))
      return second_of(upper);
    else if (|upper)
      return first_of(lower);
    else
      return second_of(lower);
  endfunction

  // the first source that can go to either lane takes lane 0 when it can go
  // there, and the next one that can go to the remaining lane takes it; this
  // is the first eligible source of lane 0, and for lane 1 the first eligible
  // source, or the second when the first already took lane 0
  logic [SOURCES-1:0] pointer_mask;
  logic [SOURCES-1:0] lane0_first;
  logic [SOURCES-1:0] lane1_first;
  logic [SOURCES-1:0] lane1_second;
  logic               shared;
  logic [SOURCES-1:0] any_first;
  logic               first_on_lane0;
  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] next_mask;

  assign lane0_first = round_robin(eligible[0], pointer_mask);
  assign lane1_first = round_robin(eligible[1], pointer_mask);
  assign lane1_second = round_robin_second(eligible[1], pointer_mask);
  assign shared = |(lane0_first & lane1_first);

  assign lane_grant[0] = lane0_first;
  assign lane_grant[1] = shared ? lane1_second : lane1_first;
  assign lane_push[0] = |lane_grant[0];
  assign lane_push[1] = |lane_grant[1];
  assign source_pop = lane_grant[0] | lane_grant[1];

  // the tag that enters each lane, straight from the grants
  for (genvar l = 0; l < 2; l++) begin : g_enter
    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
      assign lane_enter[l][2*p] = lane_grant[l][p] & !head_core[p];
      assign lane_enter[l][2*p+1] = lane_grant[l][p] & head_core[p];
    end

    assign lane_enter[l][TAGS-1] = lane_grant[l][REJECT];
  end

  // the pointer moves past the later of the two grants
  assign any_first = round_robin(eligible[0] | eligible[1], pointer_mask);
  assign first_on_lane0 = |(any_first & eligible[0]);

  always_comb begin
    if (lane_push[0] & lane_push[1])
      last_grant = first_on_lane0 ? lane_grant[1] : lane_grant[0];
    else
      last_grant = lane_grant[0] | lane_grant[1];
  end

  always_comb begin
    next_mask = '0;
    for (int s = 1; s < SOURCES; s++)
      next_mask[s] = next_mask[s-1] | last_grant[s-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer_mask <= '1;
    else if (|last_grant)
      pointer_mask <= next_mask;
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
      .next_valid (),
      .full       (lane_full[l])
    );

    assign lane_tag[l] = lane_head[131:128];
    assign lane_data[l] = lane_head[127:0];
  end

endmodule

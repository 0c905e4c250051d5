module mce_top_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // lanes from the arbiter
  input  logic [1:0]        lane_valid,
  input  logic [1:0][127:0] lane_data,
  input  logic [1:0][3:0]   lane_tag,
  output logic [1:0]        lane_pop,
  output logic [1:0]        taken,
  output logic [1:0][3:0]   taken_tag,

  // gateway
  input  logic              rpt0_ready,
  input  logic              rpt1_ready,
  output logic              rpt0_valid,
  output logic [127:0]      rpt0_data,
  output logic              rpt1_valid,
  output logic [127:0]      rpt1_data
);

  logic [1:0]        ready;
  logic [1:0]        valid;
  logic [1:0][127:0] data;
  logic [1:0][3:0]   tag;
  logic [1:0]        load;

  assign ready = {rpt1_ready, rpt0_ready};

  // the ready inputs reach only these enables, the ready port has no capture
  // register because a registered ready cannot carry one report a cycle
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic data_clk;

    assign load[l] = ready[l] | !valid[l];
    assign lane_pop[l] = load[l] & lane_valid[l];
    assign taken[l] = valid[l] & ready[l];
    assign taken_tag[l] = tag[l];

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid[l] <= 1'b0;
      else if (load[l])
        valid[l] <= lane_valid[l];
    end

    mce_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_pop[l]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data[l] <= lane_data[l];
      tag[l] <= lane_tag[l];
    end
  end

  assign rpt0_valid = valid[0];
  assign rpt0_data = data[0];
  assign rpt1_valid = valid[1];
  assign rpt1_data = data[1];

endmodule

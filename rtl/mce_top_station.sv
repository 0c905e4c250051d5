module mce_top_station #(
  parameter int NUM_CORES = 8,
  parameter int PAIR = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // reset, passed down one station a cycle
  input  logic                 rst_in_n,
  output logic                 rst_n,
  output logic [1:0]           pair_rst_n,

  // order bus
  input  logic [NUM_CORES-1:0] ord_valid_in,
  input  logic [164:40]        ord_data_in,
  output logic [NUM_CORES-1:0] ord_valid_out,
  output logic [164:40]        ord_data_out,

  // order credits, towards the dispatch
  input  logic [NUM_CORES-1:0] credit_in,
  input  logic [1:0]           pair_credit,
  output logic [NUM_CORES-1:0] credit_out,

  // register chain
  input  logic [NUM_CORES-1:0] cfg_valid_in,
  input  logic                 cfg_we_in,
  input  logic [5:0]           cfg_addr_in,
  input  logic [31:0]          cfg_wdata_in,
  output logic [NUM_CORES-1:0] cfg_valid_out,
  output logic                 cfg_we_out,
  output logic [5:0]           cfg_addr_out,
  output logic [31:0]          cfg_wdata_out,
  input  logic                 cfg_rvalid_in,
  input  logic [31:0]          cfg_rdata_in,
  input  logic [1:0]           pair_cfg_rvalid,
  input  logic [1:0][31:0]     pair_cfg_rdata,
  output logic                 cfg_rvalid_out,
  output logic [31:0]          cfg_rdata_out,

  // error flag from the book merge
  input  logic                 error_in,
  output logic                 error_out
);

  localparam int FIRST = 2 * PAIR;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // each core has its own reset register, placed with its order bus, so that
  // its rst_n pin sees the same light driver as its order inputs
  logic [1:0] ord_rst_n;

  always_ff @(posedge clk) begin
    ord_rst_n <= {2{rst_in_n}};
  end

  assign pair_rst_n = ord_rst_n;

  // order bus, valid kept only for this pair and the pairs beyond it
  logic [NUM_CORES-1:FIRST] ord_valid_q;
  logic                     ord_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ord_valid_q <= '0;
    else
      ord_valid_q <= ord_valid_in[NUM_CORES-1:FIRST];
  end

  mce_clock_gate u_ord_gate (
    .clk     (clk),
    .enable  (|ord_valid_in[NUM_CORES-1:FIRST]),
    .scan_en (scan_en),
    .gclk    (ord_clk)
  );

  always_ff @(posedge ord_clk) begin
    ord_data_out <= ord_data_in;
  end

  // credits of this pair join those from the south
  logic [NUM_CORES-1:FIRST] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q[FIRST+1:FIRST] <= '0;
    else
      credit_q[FIRST+1:FIRST] <= pair_credit;
  end

  if (FIRST + 2 < NUM_CORES) begin : g_south_credit
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_q[NUM_CORES-1:FIRST+2] <= '0;
      else
        credit_q[NUM_CORES-1:FIRST+2] <= credit_in[NUM_CORES-1:FIRST+2];
    end
  end

  // register chain, down
  logic [NUM_CORES-1:FIRST] cfg_valid_q;
  logic                     cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid_q <= '0;
    else
      cfg_valid_q <= cfg_valid_in[NUM_CORES-1:FIRST];
  end

  mce_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (|cfg_valid_in[NUM_CORES-1:FIRST]),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_we_out <= cfg_we_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
  end

  // register chain, up; one access is outstanding, so responses are ored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid_out <= 1'b0;
      cfg_rdata_out <= '0;
    end else begin
      cfg_rvalid_out <= cfg_rvalid_in | (|pair_cfg_rvalid);
      cfg_rdata_out <= cfg_rdata_in
                     | (pair_cfg_rvalid[0] ? pair_cfg_rdata[0] : 32'd0)
                     | (pair_cfg_rvalid[1] ? pair_cfg_rdata[1] : 32'd0);
    end
  end

  // valid bits of the pairs already passed read as zero
  if (FIRST > 0) begin : g_low
    assign ord_valid_out = {ord_valid_q, FIRST'(0)};
    assign cfg_valid_out = {cfg_valid_q, FIRST'(0)};
    assign credit_out = {credit_q, FIRST'(0)};
  end else begin : g_full
    assign ord_valid_out = ord_valid_q;
    assign cfg_valid_out = cfg_valid_q;
    assign credit_out = credit_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_out <= 1'b0;
    else
      error_out <= error_in;
  end

endmodule

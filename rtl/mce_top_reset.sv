module mce_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  output logic main_early_rst_n,
  output logic main_rst_n,
  output logic main_foot_rst_n,
  output logic mgmt_domain_rst_n
);

  // main domain
  logic       main_sync_n;
  logic [4:0] main_count;

  mce_sync #(.STAGES(2)) u_main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_sync_n)
  );

  // the stretch outlasts a round trip to the far pair, so no credit or report
  // sent before the reset reaches the restarted band
  always_ff @(posedge clk) begin
    if (!main_sync_n)
      main_count <= '0;
    else if (!main_count[4])
      main_count <= main_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    main_rst_n <= main_sync_n & main_count[4];
  end

  // a copy for the book merge at the spine's foot, whose own register there
  // is its only load, so that the wire south leaves the band's tree alone
  always_ff @(posedge clk) begin
    main_foot_rst_n <= main_sync_n & main_count[4];
  end

  assign main_early_rst_n = main_sync_n;

  // management domain
  logic       mgmt_sync_n;
  logic [1:0] mgmt_count;

  mce_sync #(.STAGES(2)) u_mgmt_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_sync_n)
  );

  // held four cycles so that an acknowledge already on its way is flushed
  // out of the synchronizer before the front end restarts
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_sync_n)
      mgmt_count <= '0;
    else if (mgmt_count != 2'd3)
      mgmt_count <= mgmt_count + 2'd1;
  end

  always_ff @(posedge mgmt_clk) begin
    mgmt_domain_rst_n <= mgmt_sync_n & (mgmt_count == 2'd3);
  end

endmodule

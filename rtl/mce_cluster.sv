module mce_cluster #(
  parameter int NUM_CORES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // gateway orders
  input  logic         ord_valid,
  input  logic [127:0] ord_data,
  output logic         ord_ready,

  // gateway reports
  output logic         rpt0_valid,
  output logic [127:0] rpt0_data,
  input  logic         rpt0_ready,
  output logic         rpt1_valid,
  output logic [127:0] rpt1_data,
  input  logic         rpt1_ready,

  // publisher
  output logic         book_valid,
  output logic [95:0]  book_data,
  input  logic         book_credit,

  // control
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         ctl_req,
  input  logic         ctl_we,
  input  logic [11:0]  ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,

  // scan, stitched by the flow
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int NUM_PAIRS = NUM_CORES / 2;

  assign scan_out = '0;

  // resets
  logic main_early_rst_n;
  logic main_rst_n;
  logic main_foot_rst_n;
  logic mgmt_domain_rst_n;

  mce_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n),
    .main_early_rst_n  (main_early_rst_n),
    .main_rst_n        (main_rst_n),
    .main_foot_rst_n   (main_foot_rst_n),
    .mgmt_domain_rst_n (mgmt_domain_rst_n)
  );

  // spine stations
  logic [NUM_PAIRS-1:0]                      station_rst_n;
  logic [NUM_PAIRS-1:0][NUM_CORES-1:0]       station_ord_valid;
  logic [NUM_PAIRS-1:0][164:40]              station_ord_data;
  logic [NUM_PAIRS:0][NUM_CORES-1:0]         station_credit;
  logic [NUM_PAIRS-1:0][NUM_CORES-1:0]       station_cfg_valid;
  logic [NUM_PAIRS-1:0]                      station_cfg_we;
  logic [NUM_PAIRS-1:0][5:0]                 station_cfg_addr;
  logic [NUM_PAIRS-1:0][31:0]                station_cfg_wdata;
  logic [NUM_PAIRS:0]                        station_cfg_rvalid;
  logic [NUM_PAIRS:0][31:0]                  station_cfg_rdata;
  logic [NUM_PAIRS:0]                        station_error;

  // core side signals
  logic [NUM_CORES-1:0]         core_rst_n;
  logic [NUM_CORES-1:0]         core_ord_valid;
  logic [NUM_CORES-1:0][164:0]  core_ord_data;
  logic [NUM_CORES-1:0]         core_ord_credit;
  logic [NUM_CORES-1:0]         core_rpt_valid;
  logic [NUM_CORES-1:0][127:0]  core_rpt_data;
  logic [NUM_CORES-1:0]         core_rpt_credit;
  logic [NUM_CORES-1:0]         core_upd_valid;
  logic [NUM_CORES-1:0][95:0]   core_upd_data;
  logic [NUM_CORES-1:0]         core_upd_credit;
  logic [NUM_CORES-1:0]         core_cfg_valid;
  logic [NUM_CORES-1:0]         core_cfg_we;
  logic [NUM_CORES-1:0][5:0]    core_cfg_addr;
  logic [NUM_CORES-1:0][31:0]   core_cfg_wdata;
  logic [NUM_CORES-1:0]         core_cfg_rvalid;
  logic [NUM_CORES-1:0][31:0]   core_cfg_rdata;

  // ingress and dispatch
  logic                 skid_valid;
  logic [127:40]        skid_head;
  logic [7:0]           skid_instr_next;
  logic                 stage_valid;
  logic [127:40]        stage_data;
  logic                 stage_load;
  logic                 take;
  logic                 take_reject;
  logic [2:0]           take_core;
  logic [4:0]           take_book;
  logic                 cores_ready;
  logic [NUM_CORES-1:0] core_ready;
  logic [NUM_CORES-1:0] ingress_valid;
  logic                 ingress_reject;
  logic [164:40]        ingress_data;
  logic [127:0]         reject_report;
  logic                 reject_credit;
  logic [31:0]          next_sequence;
  logic [31:0]          reject_count;
  logic                 table_read;
  logic                 table_write;
  logic [7:0]           table_addr;
  logic [8:0]           table_wdata;
  logic [8:0]           table_rdata;

  mce_top_ingress #(
    .NUM_CORES (NUM_CORES)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .early_rst_n     (main_early_rst_n),
    .scan_en         (scan_en),
    .ord_valid       (ord_valid),
    .ord_data        (ord_data[127:40]),
    .ord_ready       (ord_ready),
    .skid_valid      (skid_valid),
    .skid_head       (skid_head),
    .skid_instr_next (skid_instr_next),
    .stage_valid     (stage_valid),
    .stage_data      (stage_data),
    .stage_load      (stage_load),
    .take            (take),
    .take_reject     (take_reject),
    .take_core       (take_core),
    .take_book       (take_book),
    .cores_ready     (cores_ready),
    .out_valid       (ingress_valid),
    .out_reject      (ingress_reject),
    .out_data        (ingress_data),
    .reject_report   (reject_report),
    .next_sequence   (next_sequence)
  );

  mce_top_dispatch #(
    .NUM_CORES (NUM_CORES)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .skid_valid      (skid_valid),
    .skid_head       (skid_head),
    .skid_instr_next (skid_instr_next),
    .stage_valid     (stage_valid),
    .stage_data      (stage_data),
    .stage_load      (stage_load),
    .take            (take),
    .take_reject     (take_reject),
    .take_core       (take_core),
    .take_book       (take_book),
    .core_credit     (station_credit[0]),
    .reject_credit   (reject_credit),
    .core_ready      (core_ready),
    .cores_ready     (cores_ready),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .reject_count    (reject_count)
  );

  // control port
  logic [NUM_CORES-1:0] cfg_valid;
  logic                 cfg_we;
  logic [5:0]           cfg_addr;
  logic [31:0]          cfg_wdata;

  mce_top_control #(
    .NUM_CORES (NUM_CORES)
  ) u_control (
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_domain_rst_n),
    .ctl_req         (ctl_req),
    .ctl_we          (ctl_we),
    .ctl_addr        (ctl_addr),
    .ctl_wdata       (ctl_wdata),
    .ctl_ack         (ctl_ack),
    .ctl_rdata       (ctl_rdata),
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .table_read      (table_read),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .next_sequence   (next_sequence),
    .reject_count    (reject_count),
    .core_ready      (core_ready),
    .credit_overflow (station_error[0]),
    .cfg_valid       (cfg_valid),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (station_cfg_rvalid[0]),
    .cfg_rdata       (station_cfg_rdata[0])
  );

  // spine stations, pair 0 next to the band
  assign station_credit[NUM_PAIRS] = '0;
  assign station_cfg_rvalid[NUM_PAIRS] = 1'b0;
  assign station_cfg_rdata[NUM_PAIRS] = '0;

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_station
    logic                 rst_in_n;
    logic [NUM_CORES-1:0] ord_valid_in;
    logic [164:40]        ord_data_in;
    logic [NUM_CORES-1:0] cfg_valid_in;
    logic                 cfg_we_in;
    logic [5:0]           cfg_addr_in;
    logic [31:0]          cfg_wdata_in;

    if (p == 0) begin : g_head
      assign rst_in_n = main_rst_n;
      assign ord_valid_in = ingress_valid;
      assign ord_data_in = ingress_data;
      assign cfg_valid_in = cfg_valid;
      assign cfg_we_in = cfg_we;
      assign cfg_addr_in = cfg_addr;
      assign cfg_wdata_in = cfg_wdata;
    end else begin : g_chain
      assign rst_in_n = station_rst_n[p-1];
      assign ord_valid_in = station_ord_valid[p-1];
      assign ord_data_in = station_ord_data[p-1];
      assign cfg_valid_in = station_cfg_valid[p-1];
      assign cfg_we_in = station_cfg_we[p-1];
      assign cfg_addr_in = station_cfg_addr[p-1];
      assign cfg_wdata_in = station_cfg_wdata[p-1];
    end

    mce_top_station #(
      .NUM_CORES (NUM_CORES),
      .PAIR      (p)
    ) u_station (
      .clk             (clk),
      .scan_en         (scan_en),
      .rst_in_n        (rst_in_n),
      .rst_n           (station_rst_n[p]),
      .pair_rst_n      (core_rst_n[2*p+1:2*p]),
      .ord_valid_in    (ord_valid_in),
      .ord_data_in     (ord_data_in),
      .ord_valid_out   (station_ord_valid[p]),
      .ord_data_out    (station_ord_data[p]),
      .credit_in       (station_credit[p+1]),
      .pair_credit     (core_ord_credit[2*p+1:2*p]),
      .credit_out      (station_credit[p]),
      .cfg_valid_in    (cfg_valid_in),
      .cfg_we_in       (cfg_we_in),
      .cfg_addr_in     (cfg_addr_in),
      .cfg_wdata_in    (cfg_wdata_in),
      .cfg_valid_out   (station_cfg_valid[p]),
      .cfg_we_out      (station_cfg_we[p]),
      .cfg_addr_out    (station_cfg_addr[p]),
      .cfg_wdata_out   (station_cfg_wdata[p]),
      .cfg_rvalid_in   (station_cfg_rvalid[p+1]),
      .cfg_rdata_in    (station_cfg_rdata[p+1]),
      .pair_cfg_rvalid (core_cfg_rvalid[2*p+1:2*p]),
      .pair_cfg_rdata  (core_cfg_rdata[2*p+1:2*p]),
      .cfg_rvalid_out  (station_cfg_rvalid[p]),
      .cfg_rdata_out   (station_cfg_rdata[p]),
      .error_in        (station_error[p+1]),
      .error_out       (station_error[p])
    );

    // both cores of the pair hang on their station; the reserved command
    // bits are not carried, and reach the cores as zero
    for (genvar k = 0; k < 2; k++) begin : g_core_side
      assign core_ord_valid[2*p+k] = station_ord_valid[p][2*p+k];
      assign core_ord_data[2*p+k] = {station_ord_data[p], 40'd0};
      assign core_cfg_valid[2*p+k] = station_cfg_valid[p][2*p+k];
      assign core_cfg_we[2*p+k] = station_cfg_we[p];
      assign core_cfg_addr[2*p+k] = station_cfg_addr[p];
      assign core_cfg_wdata[2*p+k] = station_cfg_wdata[p];
    end
  end

  // pair links; report link q leaves station s as report_link[q][s], and
  // update link q leaves station s as update_link[q][s]
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0]        report_link_valid;
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0][128:0] report_link_data;
  logic [NUM_PAIRS-1:0][NUM_PAIRS:0]          report_link_credit;
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0]        update_link_valid;
  logic [NUM_PAIRS-1:0][NUM_PAIRS-1:0][95:0]  update_link_data;
  logic [NUM_PAIRS-1:0][NUM_PAIRS:0]          update_link_credit;
  logic [NUM_PAIRS-1:0]                       arbiter_valid;
  logic [NUM_PAIRS-1:0][128:0]                arbiter_data;
  logic [NUM_PAIRS-1:0]                       arbiter_credit;
  logic [NUM_PAIRS-1:0]                       foot_valid;
  logic [NUM_PAIRS-1:0][95:0]                 foot_data;
  logic [NUM_PAIRS-1:0]                       foot_credit;

  for (genvar q = 0; q < NUM_PAIRS; q++) begin : g_pair
    mce_top_pair_merge #(
      .REPORT_LINK_CREDITS (2 * q + 2),
      .UPDATE_LINK_CREDITS (2 * (NUM_PAIRS - 1 - q) + 2)
    ) u_merge (
      .clk             (clk),
      .rst_n           (station_rst_n[q]),
      .scan_en         (scan_en),
      .rpt_valid       (core_rpt_valid[2*q+1:2*q]),
      .rpt_data        (core_rpt_data[2*q+1:2*q]),
      .rpt_credit      (core_rpt_credit[2*q+1:2*q]),
      .upd_valid       (core_upd_valid[2*q+1:2*q]),
      .upd_data        (core_upd_data[2*q+1:2*q]),
      .upd_credit      (core_upd_credit[2*q+1:2*q]),
      .link_rpt_valid  (report_link_valid[q][q]),
      .link_rpt_data   (report_link_data[q][q]),
      .link_rpt_credit (report_link_credit[q][q]),
      .link_upd_valid  (update_link_valid[q][q]),
      .link_upd_data   (update_link_data[q][q]),
      .link_upd_credit (update_link_credit[q][q])
    );

    // north to the band, one hop at each station between
    for (genvar s = 0; s < q; s++) begin : g_report_hop
      mce_top_spine_hop #(
        .WIDTH (129)
      ) u_hop (
        .clk        (clk),
        .rst_n      (station_rst_n[s]),
        .scan_en    (scan_en),
        .valid_in   (report_link_valid[q][s+1]),
        .data_in    (report_link_data[q][s+1]),
        .valid_out  (report_link_valid[q][s]),
        .data_out   (report_link_data[q][s]),
        .credit_in  (report_link_credit[q][s]),
        .credit_out (report_link_credit[q][s+1])
      );
    end

    assign arbiter_valid[q] = report_link_valid[q][0];
    assign arbiter_data[q] = report_link_data[q][0];
    assign report_link_credit[q][0] = arbiter_credit[q];

    // south to the foot
    for (genvar s = q + 1; s < NUM_PAIRS; s++) begin : g_update_hop
      mce_top_spine_hop #(
        .WIDTH (96)
      ) u_hop (
        .clk        (clk),
        .rst_n      (station_rst_n[s]),
        .scan_en    (scan_en),
        .valid_in   (update_link_valid[q][s-1]),
        .data_in    (update_link_data[q][s-1]),
        .valid_out  (update_link_valid[q][s]),
        .data_out   (update_link_data[q][s]),
        .credit_in  (update_link_credit[q][s]),
        .credit_out (update_link_credit[q][s-1])
      );
    end

    assign foot_valid[q] = update_link_valid[q][NUM_PAIRS-1];
    assign foot_data[q] = update_link_data[q][NUM_PAIRS-1];
    assign update_link_credit[q][NUM_PAIRS-1] = foot_credit[q];
  end

  // report arbiter and egress
  logic [1:0]        lane_valid;
  logic [1:0][127:0] lane_data;
  logic [1:0][3:0]   lane_tag;
  logic [1:0]        lane_pop;
  logic [1:0]        lane_taken;
  logic [1:0][3:0]   lane_taken_tag;

  mce_top_report_arbiter #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .link_valid    (arbiter_valid),
    .link_data     (arbiter_data),
    .link_credit   (arbiter_credit),
    .reject_valid  (ingress_reject),
    .reject_data   (reject_report),
    .reject_credit (reject_credit),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_tag      (lane_tag),
    .lane_pop      (lane_pop),
    .taken         (lane_taken),
    .taken_tag     (lane_taken_tag)
  );

  mce_top_egress u_egress (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_tag   (lane_tag),
    .lane_pop   (lane_pop),
    .taken      (lane_taken),
    .taken_tag  (lane_taken_tag),
    .rpt0_ready (rpt0_ready),
    .rpt1_ready (rpt1_ready),
    .rpt0_valid (rpt0_valid),
    .rpt0_data  (rpt0_data),
    .rpt1_valid (rpt1_valid),
    .rpt1_data  (rpt1_data)
  );

  // book merge at the spine's foot
  mce_top_book_merge #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_book_merge (
    .clk             (clk),
    .rst_in_n        (main_foot_rst_n),
    .scan_en         (scan_en),
    .link_valid      (foot_valid),
    .link_data       (foot_data),
    .link_credit     (foot_credit),
    .book_valid      (book_valid),
    .book_data       (book_data),
    .book_credit     (book_credit),
    .credit_overflow (station_error[NUM_PAIRS])
  );

  // cores, in mirrored pairs: 2p west, 2p+1 east
  mce_core u_core0 (
    .clk        (clk),
    .rst_n      (core_rst_n[0]),
    .ord_valid  (core_ord_valid[0]),
    .ord_data   (core_ord_data[0]),
    .ord_credit (core_ord_credit[0]),
    .rpt_valid  (core_rpt_valid[0]),
    .rpt_data   (core_rpt_data[0]),
    .rpt_credit (core_rpt_credit[0]),
    .upd_valid  (core_upd_valid[0]),
    .upd_data   (core_upd_data[0]),
    .upd_credit (core_upd_credit[0]),
    .cfg_valid  (core_cfg_valid[0]),
    .cfg_we     (core_cfg_we[0]),
    .cfg_addr   (core_cfg_addr[0]),
    .cfg_wdata  (core_cfg_wdata[0]),
    .cfg_rvalid (core_cfg_rvalid[0]),
    .cfg_rdata  (core_cfg_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (12'd0),
    .scan_out   ()
  );

  mce_core u_core1 (
    .clk        (clk),
    .rst_n      (core_rst_n[1]),
    .ord_valid  (core_ord_valid[1]),
    .ord_data   (core_ord_data[1]),
    .ord_credit (core_ord_credit[1]),
    .rpt_valid  (core_rpt_valid[1]),
    .rpt_data   (core_rpt_data[1]),
    .rpt_credit (core_rpt_credit[1]),
    .upd_valid  (core_upd_valid[1]),
    .upd_data   (core_upd_data[1]),
    .upd_credit (core_upd_credit[1]),
    .cfg_valid  (core_cfg_valid[1]),
    .cfg_we     (core_cfg_we[1]),
    .cfg_addr   (core_cfg_addr[1]),
    .cfg_wdata  (core_cfg_wdata[1]),
    .cfg_rvalid (core_cfg_rvalid[1]),
    .cfg_rdata  (core_cfg_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (12'd0),
    .scan_out   ()
  );

  mce_core u_core2 (
    .clk        (clk),
    .rst_n      (core_rst_n[2]),
    .ord_valid  (core_ord_valid[2]),
    .ord_data   (core_ord_data[2]),
    .ord_credit (core_ord_credit[2]),
    .rpt_valid  (core_rpt_valid[2]),
    .rpt_data   (core_rpt_data[2]),
    .rpt_credit (core_rpt_credit[2]),
    .upd_valid  (core_upd_valid[2]),
    .upd_data   (core_upd_data[2]),
    .upd_credit (core_upd_credit[2]),
    .cfg_valid  (core_cfg_valid[2]),
    .cfg_we     (core_cfg_we[2]),
    .cfg_addr   (core_cfg_addr[2]),
    .cfg_wdata  (core_cfg_wdata[2]),
    .cfg_rvalid (core_cfg_rvalid[2]),
    .cfg_rdata  (core_cfg_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (12'd0),
    .scan_out   ()
  );

  mce_core u_core3 (
    .clk        (clk),
    .rst_n      (core_rst_n[3]),
    .ord_valid  (core_ord_valid[3]),
    .ord_data   (core_ord_data[3]),
    .ord_credit (core_ord_credit[3]),
    .rpt_valid  (core_rpt_valid[3]),
    .rpt_data   (core_rpt_data[3]),
    .rpt_credit (core_rpt_credit[3]),
    .upd_valid  (core_upd_valid[3]),
    .upd_data   (core_upd_data[3]),
    .upd_credit (core_upd_credit[3]),
    .cfg_valid  (core_cfg_valid[3]),
    .cfg_we     (core_cfg_we[3]),
    .cfg_addr   (core_cfg_addr[3]),
    .cfg_wdata  (core_cfg_wdata[3]),
    .cfg_rvalid (core_cfg_rvalid[3]),
    .cfg_rdata  (core_cfg_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (12'd0),
    .scan_out   ()
  );

  if (NUM_CORES >= 6) begin : g_pair2_cores
    mce_core u_core4 (
      .clk        (clk),
      .rst_n      (core_rst_n[4]),
      .ord_valid  (core_ord_valid[4]),
      .ord_data   (core_ord_data[4]),
      .ord_credit (core_ord_credit[4]),
      .rpt_valid  (core_rpt_valid[4]),
      .rpt_data   (core_rpt_data[4]),
      .rpt_credit (core_rpt_credit[4]),
      .upd_valid  (core_upd_valid[4]),
      .upd_data   (core_upd_data[4]),
      .upd_credit (core_upd_credit[4]),
      .cfg_valid  (core_cfg_valid[4]),
      .cfg_we     (core_cfg_we[4]),
      .cfg_addr   (core_cfg_addr[4]),
      .cfg_wdata  (core_cfg_wdata[4]),
      .cfg_rvalid (core_cfg_rvalid[4]),
      .cfg_rdata  (core_cfg_rdata[4]),
      .scan_en    (scan_en),
      .scan_in    (12'd0),
      .scan_out   ()
    );

    mce_core u_core5 (
      .clk        (clk),
      .rst_n      (core_rst_n[5]),
      .ord_valid  (core_ord_valid[5]),
      .ord_data   (core_ord_data[5]),
      .ord_credit (core_ord_credit[5]),
      .rpt_valid  (core_rpt_valid[5]),
      .rpt_data   (core_rpt_data[5]),
      .rpt_credit (core_rpt_credit[5]),
      .upd_valid  (core_upd_valid[5]),
      .upd_data   (core_upd_data[5]),
      .upd_credit (core_upd_credit[5]),
      .cfg_valid  (core_cfg_valid[5]),
      .cfg_we     (core_cfg_we[5]),
      .cfg_addr   (core_cfg_addr[5]),
      .cfg_wdata  (core_cfg_wdata[5]),
      .cfg_rvalid (core_cfg_rvalid[5]),
      .cfg_rdata  (core_cfg_rdata[5]),
      .scan_en    (scan_en),
      .scan_in    (12'd0),
      .scan_out   ()
    );
  end

  if (NUM_CORES == 8) begin : g_pair3_cores
    mce_core u_core6 (
      .clk        (clk),
      .rst_n      (core_rst_n[6]),
      .ord_valid  (core_ord_valid[6]),
      .ord_data   (core_ord_data[6]),
      .ord_credit (core_ord_credit[6]),
      .rpt_valid  (core_rpt_valid[6]),
      .rpt_data   (core_rpt_data[6]),
      .rpt_credit (core_rpt_credit[6]),
      .upd_valid  (core_upd_valid[6]),
      .upd_data   (core_upd_data[6]),
      .upd_credit (core_upd_credit[6]),
      .cfg_valid  (core_cfg_valid[6]),
      .cfg_we     (core_cfg_we[6]),
      .cfg_addr   (core_cfg_addr[6]),
      .cfg_wdata  (core_cfg_wdata[6]),
      .cfg_rvalid (core_cfg_rvalid[6]),
      .cfg_rdata  (core_cfg_rdata[6]),
      .scan_en    (scan_en),
      .scan_in    (12'd0),
      .scan_out   ()
    );

    mce_core u_core7 (
      .clk        (clk),
      .rst_n      (core_rst_n[7]),
      .ord_valid  (core_ord_valid[7]),
      .ord_data   (core_ord_data[7]),
      .ord_credit (core_ord_credit[7]),
      .rpt_valid  (core_rpt_valid[7]),
      .rpt_data   (core_rpt_data[7]),
      .rpt_credit (core_rpt_credit[7]),
      .upd_valid  (core_upd_valid[7]),
      .upd_data   (core_upd_data[7]),
      .upd_credit (core_upd_credit[7]),
      .cfg_valid  (core_cfg_valid[7]),
      .cfg_we     (core_cfg_we[7]),
      .cfg_addr   (core_cfg_addr[7]),
      .cfg_wdata  (core_cfg_wdata[7]),
      .cfg_rvalid (core_cfg_rvalid[7]),
      .cfg_rdata  (core_cfg_rdata[7]),
      .scan_en    (scan_en),
      .scan_in    (12'd0),
      .scan_out   ()
    );
  end

endmodule

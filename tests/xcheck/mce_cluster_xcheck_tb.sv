`timescale 1ns/1ps

module mce_cluster_xcheck_tb;

  localparam int WINDOW = 1000;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic ord_ready;
  logic rpt0_valid;
  logic [127:0] rpt0_data;
  logic rpt1_valid;
  logic [127:0] rpt1_data;
  logic book_valid;
  logic [95:0] book_data;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic [16:0] scan_out;

  // inputs idle and known from time zero, the state unknown
  mce_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ord_valid   (1'b0),
    .ord_data    (128'd0),
    .ord_ready   (ord_ready),
    .rpt0_valid  (rpt0_valid),
    .rpt0_data   (rpt0_data),
    .rpt0_ready  (1'b0),
    .rpt1_valid  (rpt1_valid),
    .rpt1_data   (rpt1_data),
    .rpt1_ready  (1'b0),
    .book_valid  (book_valid),
    .book_data   (book_data),
    .book_credit (1'b0),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .ctl_req     (1'b0),
    .ctl_we      (1'b0),
    .ctl_addr    (12'd0),
    .ctl_wdata   (32'd0),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  always #0.4255 clk = !clk;
  always #5 mgmt_clk = !mgmt_clk;

  localparam int CONTROLS = 6;
  localparam int DATA = 4;

  string control_name [CONTROLS] = '{"ord_ready", "rpt0_valid", "rpt1_valid", "book_valid", "ctl_ack",
                                     "scan_out[16:0]"};
  string data_name [DATA] = '{"rpt0_data[127:0]", "rpt1_data[127:0]", "book_data[95:0]", "ctl_rdata[31:0]"};
  string data_valid [DATA] = '{"rpt0_valid", "rpt1_valid", "book_valid", "ctl_ack"};

  logic [CONTROLS-1:0] control_unknown;
  logic [DATA-1:0]     data_unknown;

  assign control_unknown[0] = $isunknown(ord_ready);
  assign control_unknown[1] = $isunknown(rpt0_valid);
  assign control_unknown[2] = $isunknown(rpt1_valid);
  assign control_unknown[3] = $isunknown(book_valid);
  assign control_unknown[4] = $isunknown(ctl_ack);
  assign control_unknown[5] = $isunknown(scan_out);

  assign data_unknown[0] = (rpt0_valid === 1'b1) && $isunknown(rpt0_data);
  assign data_unknown[1] = (rpt1_valid === 1'b1) && $isunknown(rpt1_data);
  assign data_unknown[2] = (book_valid === 1'b1) && $isunknown(book_data);
  assign data_unknown[3] = (ctl_ack === 1'b1) && $isunknown(ctl_rdata);

  // ctl_ack belongs to the management domain, the rest to the main one
  logic [CONTROLS-1:0] main_outputs = 6'b101111;
  logic [CONTROLS-1:0] mgmt_outputs = 6'b010000;

  string phase = "";
  int cycle = 0;
  int rise_cycle = 0;
  logic [CONTROLS-1:0] checked = '0;
  int errors = 0;
  logic [CONTROLS-1:0] control_seen;
  logic [DATA-1:0] data_seen;

  // outputs are sampled mid-cycle of the main clock, the first unknown of
  // each output in a phase is reported
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if (checked[i] && control_unknown[i] && !control_seen[i]) begin
        $display("ERROR %s: %s unknown at %0t", phase, control_name[i], $time);
        control_seen[i] = 1'b1;
        errors++;
      end
    end
    for (int i = 0; i < DATA; i++) begin
      if (checked != '0 && data_unknown[i] && !data_seen[i]) begin
        $display("ERROR %s: %s unknown while %s is high at %0t", phase, data_name[i], data_valid[i], $time);
        data_seen[i] = 1'b1;
        errors++;
      end
    end
  end

  task automatic start_phase(string name);
    phase = name;
    control_seen = '0;
    data_seen = '0;
  endtask

  // ord_ready must come back once the cores have returned their credits
  task automatic expect_ready(string name);
    while (ord_ready !== 1'b1 && cycle - rise_cycle < WINDOW)
      @(negedge clk);
    if (ord_ready !== 1'b1) begin
      $display("ERROR %s: ord_ready not high %0d cycles after rst_n rose", name, WINDOW);
      errors++;
    end else begin
      $display("NOTE %s: ord_ready high %0d cycles after rst_n rose", name, cycle - rise_cycle);
    end
  endtask

  string mode = "both";

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("mode=%s", mode));

    for (int i = 0; i < CONTROLS; i++)
      if (mode != "main" || main_outputs[i])
        $display("CHECKED mce_cluster control %s", control_name[i]);
    for (int i = 0; i < DATA; i++)
      if (mode != "main" || i != 3)
        $display("CHECKED mce_cluster data %s while %s is high", data_name[i], data_valid[i]);

    #0.2;
    if (control_unknown == '0) begin
      $display("ERROR the simulation did not start unknown: every control output is known before the first edge");
      errors++;
    end
    for (int i = 0; i < CONTROLS; i++)
      if (control_unknown[i])
        $display("NOTE %s unknown before the first edge", control_name[i]);

    if (mode == "main") begin
      // the management reset is never applied, so only the main domain's outputs count
      mgmt_rst_n = 1'b1;
      start_phase("rst_n alone from an unknown start");
      repeat (40) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      rise_cycle = cycle;
      checked = main_outputs;
      expect_ready(phase);
      repeat (WINDOW) @(posedge clk);
    end else begin
      // both resets from an unknown start, released apart
      start_phase("both resets from an unknown start");
      repeat (40) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      rise_cycle = cycle;
      checked = main_outputs;
      repeat (8) @(posedge mgmt_clk);
      #0.1;
      mgmt_rst_n = 1'b1;
      checked = main_outputs | mgmt_outputs;
      expect_ready(phase);
      repeat (WINDOW) @(posedge clk);

      start_phase("rst_n alone");
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      rise_cycle = cycle;
      expect_ready(phase);
      repeat (WINDOW) @(posedge clk);

      start_phase("mgmt_rst_n alone");
      @(posedge mgmt_clk);
      #0.1;
      mgmt_rst_n = 1'b0;
      repeat (4) @(posedge mgmt_clk);
      #0.1;
      mgmt_rst_n = 1'b1;
      repeat (WINDOW) @(posedge clk);
      $display("NOTE %s: %0d cycles checked after mgmt_rst_n rose", phase, WINDOW);
    end

    if (errors == 0)
      $display("PASS xcheck mce_cluster (%s): %0d control outputs known after reset", mode, $countones(checked));
    else
      $display("FAIL xcheck mce_cluster (%s): %0d errors", mode, errors);
    if (errors != 0)
      $fatal(1, "four-state reset check failed");
    $finish;
  end

endmodule

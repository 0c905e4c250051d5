`timescale 1ns/1ps

module mce_core_xcheck_tb;

  localparam int WINDOW = 800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ord_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic upd_valid;
  logic [95:0] upd_data;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  // inputs idle and known from time zero, the state unknown
  mce_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ord_valid  (1'b0),
    .ord_data   (165'd0),
    .ord_credit (ord_credit),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_credit (1'b0),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_credit (1'b0),
    .cfg_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.4255 clk = !clk;

  localparam int CONTROLS = 5;
  localparam int DATA = 3;

  string control_name [CONTROLS] = '{"ord_credit", "rpt_valid", "upd_valid", "cfg_rvalid", "scan_out[7:0]"};
  string data_name [DATA] = '{"rpt_data[127:0]", "upd_data[95:0]", "cfg_rdata[31:0]"};
  string data_valid [DATA] = '{"rpt_valid", "upd_valid", "cfg_rvalid"};

  logic [CONTROLS-1:0] control_unknown;
  logic [DATA-1:0]     data_unknown;

  assign control_unknown[0] = $isunknown(ord_credit);
  assign control_unknown[1] = $isunknown(rpt_valid);
  assign control_unknown[2] = $isunknown(upd_valid);
  assign control_unknown[3] = $isunknown(cfg_rvalid);
  assign control_unknown[4] = $isunknown(scan_out);

  // data counts only while its valid is high
  assign data_unknown[0] = (rpt_valid === 1'b1) && $isunknown(rpt_data);
  assign data_unknown[1] = (upd_valid === 1'b1) && $isunknown(upd_data);
  assign data_unknown[2] = (cfg_rvalid === 1'b1) && $isunknown(cfg_rdata);

  string phase = "";
  logic checking = 1'b0;
  int errors = 0;
  int credits = 0;
  logic [CONTROLS-1:0] control_seen;
  logic [DATA-1:0] data_seen;

  // the first unknown of each output in a phase is reported
  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_unknown[i] && !control_seen[i]) begin
          $display("ERROR %s: %s unknown at %0t", phase, control_name[i], $time);
          control_seen[i] = 1'b1;
          errors++;
        end
      end
      for (int i = 0; i < DATA; i++) begin
        if (data_unknown[i] && !data_seen[i]) begin
          $display("ERROR %s: %s unknown while %s is high at %0t", phase, data_name[i], data_valid[i], $time);
          data_seen[i] = 1'b1;
          errors++;
        end
      end
      if (ord_credit === 1'b1)
        credits++;
    end
  end

  task automatic check_after_reset(string name, int cycles);
    phase = name;
    control_seen = '0;
    data_seen = '0;
    credits = 0;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (WINDOW) @(posedge clk);
    checking = 1'b0;
    $display("NOTE %s: %0d cycles checked after rst_n rose, %0d order credits returned", name, WINDOW, credits);
    if (credits != 8) begin
      $display("ERROR %s: %0d order credits after reset, 8 expected", name, credits);
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int i = 0; i < CONTROLS; i++)
      $display("CHECKED mce_core control %s", control_name[i]);
    for (int i = 0; i < DATA; i++)
      $display("CHECKED mce_core data %s while %s is high", data_name[i], data_valid[i]);

    // without unknowns at the start the check proves nothing
    #0.2;
    if (control_unknown == '0) begin
      $display("ERROR the simulation did not start unknown: every control output is known before the first edge");
      errors++;
    end
    for (int i = 0; i < CONTROLS; i++)
      if (control_unknown[i])
        $display("NOTE %s unknown before the first edge", control_name[i]);

    check_after_reset("first reset", 20);
    check_after_reset("second reset", 4);

    if (errors == 0)
      $display("PASS xcheck mce_core: %0d control outputs known after each of 2 resets", CONTROLS);
    else
      $display("FAIL xcheck mce_core: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "four-state reset check failed");
    $finish;
  end

endmodule

`timescale 1ns/10ps

// chain lengths and inversions, written by the chain trace
`include "scan_chains.svh"

module mce_scan_tb;

  localparam int EXTRA = 256;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // mode shift: both clocks at 10 ns, scan_en high, every other input low
  always #5 clk = !clk;
  always #5 mgmt_clk = !mgmt_clk;

`ifdef SCAN_CLUSTER
  mce_cluster dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ord_valid   (1'b0),
    .ord_data    (128'd0),
    .ord_ready   (),
    .rpt0_valid  (),
    .rpt0_data   (),
    .rpt0_ready  (1'b0),
    .rpt1_valid  (),
    .rpt1_data   (),
    .rpt1_ready  (1'b0),
    .book_valid  (),
    .book_data   (),
    .book_credit (1'b0),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (1'b1),
    .ctl_req     (1'b0),
    .ctl_we      (1'b0),
    .ctl_addr    (12'd0),
    .ctl_wdata   (32'd0),
    .ctl_ack     (),
    .ctl_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  mce_core dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ord_valid  (1'b0),
    .ord_data   (165'd0),
    .ord_credit (),
    .rpt_valid  (),
    .rpt_data   (),
    .rpt_credit (1'b0),
    .upd_valid  (),
    .upd_data   (),
    .upd_credit (1'b0),
    .cfg_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // bit applied before rising edge j, per chain
  logic history [CHAINS][CYCLES+1];
  logic [31:0] lfsr [CHAINS];

  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int errors = 0;

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1d872b41 ^ (32'(i) * 32'h9e3779b9);
      first_known[i] = 0;
      compared[i] = 0;
      mismatched[i] = 0;
    end

    // inputs change mid-cycle, outputs are read mid-cycle after each edge
    for (int j = 1; j <= CYCLES; j++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = step(lfsr[i]);
        scan_in[i] = lfsr[i][0];
        history[i][j] = lfsr[i][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] == 0 && !$isunknown(scan_out[i]))
          first_known[i] = j;
        if (j >= LENGTH[i]) begin
          compared[i]++;
          if (scan_out[i] !== (history[i][j-LENGTH[i]+1] ^ INVERT[i])) begin
            if (mismatched[i] < 3)
              $display("ERROR chain %0d: scan_out %b after edge %0d, expected %b", i, scan_out[i], j,
                       history[i][j-LENGTH[i]+1] ^ INVERT[i]);
            mismatched[i]++;
          end
        end
      end
    end

    // a chain that starts unknown shows its first known bit after exactly its length
    for (int i = 0; i < CHAINS; i++) begin
      $display("CHAIN %0d length %0d inverting %0d first_known_edge %0d compared %0d mismatched %0d", i,
               LENGTH[i], INVERT[i], first_known[i], compared[i], mismatched[i]);
      if (mismatched[i] != 0)
        errors++;
      else if (first_known[i] != LENGTH[i]) begin
        $display("ERROR chain %0d: first known output after edge %0d, traced length %0d", i, first_known[i],
                 LENGTH[i]);
        errors++;
      end
    end

    if (errors == 0)
      $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    else
      $display("SHIFT FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule

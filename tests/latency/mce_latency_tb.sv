`timescale 1ns/1ps

module mce_latency_tb;

  import mce_pkg::*;

  localparam int CORES = 8;
  localparam int LOAD_ORDERS = 48;
  localparam int ALONE_ORDERS = 4;
  localparam int RESET_ORDERS = 8;
  localparam int TIMEOUT_CYCLES = 20000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ord_valid = 1'b0;
  logic [127:0] ord_data = '0;
  logic ord_ready;
  logic rpt0_valid;
  logic [127:0] rpt0_data;
  logic rpt1_valid;
  logic [127:0] rpt1_data;
  logic book_valid;
  logic [95:0] book_data;
  logic book_credit = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic [16:0] scan_out;

  mce_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ord_valid   (ord_valid),
    .ord_data    (ord_data),
    .ord_ready   (ord_ready),
    .rpt0_valid  (rpt0_valid),
    .rpt0_data   (rpt0_data),
    .rpt0_ready  (1'b1),
    .rpt1_valid  (rpt1_valid),
    .rpt1_data   (rpt1_data),
    .rpt1_ready  (1'b1),
    .book_valid  (book_valid),
    .book_data   (book_data),
    .book_credit (book_credit),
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

  // the publisher returns each update's credit at once
  always @(negedge clk)
    book_credit = book_valid;

  // probes
  logic [CORES-1:0]        ingress_valid;
  logic [31:0]             ingress_sequence;
  logic [CORES-1:0]        input_valid;
  logic [CORES-1:0][31:0]  input_sequence;
  logic [CORES-1:0]        output_valid;
  logic [CORES-1:0][127:0] output_data;
  logic [1:0]              egress_valid;
  logic [1:0][127:0]       egress_data;

  assign ingress_valid = dut.u_ingress.out_valid;
  assign ingress_sequence = dut.u_ingress.out_data[ORD_SEQ_HI:ORD_SEQ_LO];
  assign egress_valid = dut.u_egress.valid;
  assign egress_data = dut.u_egress.data;

  // the core's input register drops the 40 reserved command bits
  `define PROBE_CORE(index, path) \
    assign input_valid[index] = dut.path.ord_valid_q; \
    assign input_sequence[index] = dut.path.ord_data_q[ORD_SEQ_HI-40:ORD_SEQ_LO-40]; \
    assign output_valid[index] = dut.path.u_report.rpt_valid; \
    assign output_data[index] = dut.path.u_report.rpt_data;

  `PROBE_CORE(0, u_core0)
  `PROBE_CORE(1, u_core1)
  `PROBE_CORE(2, u_core2)
  `PROBE_CORE(3, u_core3)
  `PROBE_CORE(4, g_pair2_cores.u_core4)
  `PROBE_CORE(5, g_pair2_cores.u_core5)
  `PROBE_CORE(6, g_pair3_cores.u_core6)
  `PROBE_CORE(7, g_pair3_cores.u_core7)

  // limits, shortened by the negative check
  int ingress_limit = 6;
  int egress_limit = 7;

  // phases
  typedef enum int {
    PHASE_RESET,
    PHASE_LOAD,
    PHASE_ALONE
  } phase_t;

  phase_t phase = PHASE_RESET;
  logic load_busy = 1'b0;
  int cycle = 0;
  int errors = 0;

  // orders in flight, by sequence number
  int ingress_cycle [int];
  int ingress_core [int];
  int ingress_phase [int];

  // reports in flight, by content
  int report_cycle [logic [127:0]];
  int report_core [logic [127:0]];
  int report_phase [logic [127:0]];

  int load_first = -1;
  int load_last = 0;
  int load_taken = 0;

  int ingress_max [3][CORES];
  int ingress_count [3][CORES];
  int egress_max [3][CORES];
  int egress_count [3][CORES];

  always @(posedge clk)
    cycle <= cycle + 1;

  // every register is sampled half a cycle after the edge that loaded it;
  // the gateway is always ready, so the egress valid is new in each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CORES; c++) begin
        if (ingress_valid[c]) begin
          if (phase == PHASE_LOAD && !load_busy) begin
            if (load_first < 0)
              load_first = cycle;
            load_last = cycle;
            load_taken++;
          end
          ingress_cycle[ingress_sequence] = cycle;
          ingress_core[ingress_sequence] = c;
          ingress_phase[ingress_sequence] = int'(phase);
        end
      end

      for (int c = 0; c < CORES; c++) begin
        if (input_valid[c]) begin
          int s;
          s = int'(input_sequence[c]);
          if (!ingress_cycle.exists(s)) begin
            $display("ERROR core %0d took sequence %0d, never seen in the ingress register", c, s);
            errors++;
          end else begin
            int latency;
            int p;
            latency = cycle - ingress_cycle[s];
            p = ingress_phase[s];
            if (ingress_core[s] != c) begin
              $display("ERROR sequence %0d went to core %0d, dispatched to core %0d", s, c, ingress_core[s]);
              errors++;
            end
            if (latency > ingress_max[p][c])
              ingress_max[p][c] = latency;
            ingress_count[p][c]++;
            ingress_cycle.delete(s);
          end
        end
      end

      for (int c = 0; c < CORES; c++) begin
        if (output_valid[c]) begin
          report_cycle[output_data[c]] = cycle;
          report_core[output_data[c]] = c;
          report_phase[output_data[c]] = int'(phase);
        end
      end

      for (int l = 0; l < 2; l++) begin
        if (egress_valid[l]) begin
          if (!report_cycle.exists(egress_data[l])) begin
            $display("ERROR lane %0d report %h never seen in a core output register", l, egress_data[l]);
            errors++;
          end else begin
            int latency;
            int c;
            int p;
            latency = cycle - report_cycle[egress_data[l]];
            c = report_core[egress_data[l]];
            p = report_phase[egress_data[l]];
            if (latency > egress_max[p][c])
              egress_max[p][c] = latency;
            egress_count[p][c]++;
            report_cycle.delete(egress_data[l]);
          end
        end
      end
    end
  end

  // gateway
  int next_id = 1;
  int sent = 0;

  function automatic logic [127:0] new_buy(int core, int book);
    logic [127:0] command;
    command = '0;
    command[CMD_OP_HI:CMD_OP_LO] = OP_NEW;
    command[CMD_SIDE] = 1'b0;
    command[CMD_INSTR_HI:CMD_INSTR_LO] = 8'(core * NUM_BOOKS + book);
    command[CMD_ID_HI:CMD_ID_LO] = 32'(next_id);
    command[CMD_PRICE_HI:CMD_PRICE_LO] = 16'(1000 + book);
    command[CMD_QTY_HI:CMD_QTY_LO] = 16'd10;
    command[CMD_PART_HI:CMD_PART_LO] = 12'(core + 1);
    next_id++;
    return command;
  endfunction

  // one order a cycle while ord_ready is high, cores in turn; inputs change
  // and ord_ready is sampled at the falling edge, where it holds its value
  // for the next rising one
  task automatic send_stream(int count);
    logic ready;
    for (int i = 0; i < count; i++) begin
      ord_valid = 1'b1;
      ord_data = new_buy(sent % CORES, (sent / CORES) % NUM_BOOKS);
      sent++;
      do begin
        ready = ord_ready;
        @(negedge clk);
      end while (!ready);
    end
    ord_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("ERROR no rest after %0d cycles, %0d orders and %0d reports still on their way",
                 TIMEOUT_CYCLES, ingress_cycle.num(), report_cycle.num());
        errors++;
        return;
      end
      if (ingress_cycle.num() == 0 && report_cycle.num() == 0 && !rpt0_valid && !rpt1_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic apply_reset();
    ord_valid = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    // the reset reaches the far cores through the stations and the core's
    // own boundary register, so a core can still send a report of the old
    // traffic after the pin rises; ord_ready stays low far longer than this
    repeat (32) @(negedge clk);
    ingress_cycle.delete();
    ingress_core.delete();
    ingress_phase.delete();
    report_cycle.delete();
    report_core.delete();
    report_phase.delete();
  endtask

  task automatic print_figures();
    int ingress_all;
    int egress_all;
    string names [3];
    names = '{"reset", "load", "alone"};
    ingress_all = 0;
    egress_all = 0;

    $display("core  phase  ingress  orders  egress  reports");
    for (int c = 0; c < CORES; c++) begin
      for (int p = 0; p < 3; p++)
        $display("%4d  %5s  %7d  %6d  %6d  %7d", c, names[p], ingress_max[p][c], ingress_count[p][c],
                 egress_max[p][c], egress_count[p][c]);
    end

    // every core must have been measured on both paths in the phases that count
    for (int c = 0; c < CORES; c++) begin
      $display("FIGURE latency_ingress_to_core_max_core%0d %0d", c,
               (ingress_max[PHASE_RESET][c] > ingress_max[PHASE_LOAD][c]) ? ingress_max[PHASE_RESET][c]
                                                                          : ingress_max[PHASE_LOAD][c]);
      $display("FIGURE latency_core_to_egress_max_core%0d %0d", c, egress_max[PHASE_ALONE][c]);
      if (ingress_count[PHASE_RESET][c] == 0 || ingress_count[PHASE_LOAD][c] == 0) begin
        $display("ERROR core %0d: no order measured after reset or under load", c);
        errors++;
      end
      if (egress_count[PHASE_ALONE][c] == 0) begin
        $display("ERROR core %0d: no report measured alone", c);
        errors++;
      end
      for (int p = 0; p < 2; p++)
        if (ingress_max[p][c] > ingress_all)
          ingress_all = ingress_max[p][c];
      if (egress_max[PHASE_ALONE][c] > egress_all)
        egress_all = egress_max[PHASE_ALONE][c];
    end
    $display("NOTE load: %0d orders in %0d cycles", load_taken, load_last - load_first + 1);
    for (int c = 0; c < CORES; c++)
      if (egress_max[PHASE_LOAD][c] > 0)
        $display("NOTE core %0d report latency under load %0d (contention allowed)", c, egress_max[PHASE_LOAD][c]);

    $display("FIGURE latency_ingress_to_core_max %0d", ingress_all);
    $display("FIGURE latency_core_to_egress_max %0d", egress_all);

    if (ingress_all > ingress_limit) begin
      $display("ERROR ingress to core %0d cycles, limit %0d", ingress_all, ingress_limit);
      errors++;
    end
    if (egress_all > egress_limit) begin
      $display("ERROR core to egress %0d cycles, limit %0d", egress_all, egress_limit);
      errors++;
    end

    if (errors == 0)
      $display("PASS latency: ingress to core %0d cycles (limit %0d), core to egress %0d cycles (limit %0d)",
               ingress_all, ingress_limit, egress_all, egress_limit);
    else
      $display("FAIL latency: %0d errors, ingress to core %0d cycles (limit %0d), core to egress %0d cycles (limit %0d)",
               errors, ingress_all, ingress_limit, egress_all, egress_limit);
  endtask

  initial begin
    void'($value$plusargs("ingress_limit=%d", ingress_limit));
    void'($value$plusargs("egress_limit=%d", egress_limit));

    // first orders after a reset, waiting at the port for the credits
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    phase = PHASE_RESET;
    send_stream(RESET_ORDERS * CORES);
    wait_idle();

    // one order a cycle
    phase = PHASE_LOAD;
    send_stream(LOAD_ORDERS * CORES);
    wait_idle();

    // one order at a time, so that its report has the path to itself
    phase = PHASE_ALONE;
    for (int i = 0; i < ALONE_ORDERS * CORES; i++) begin
      send_stream(1);
      wait_idle();
    end

    // a second reset from a busy cluster
    phase = PHASE_LOAD;
    load_busy = 1'b1;
    send_stream(4 * CORES);
    apply_reset();
    phase = PHASE_RESET;
    send_stream(RESET_ORDERS * CORES);
    wait_idle();

    print_figures();
    if (errors != 0)
      $fatal(1, "latency check failed");
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 20);
    $display("FAIL latency: timeout");
    $fatal(1, "timeout");
  end

endmodule

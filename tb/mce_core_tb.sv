`timescale 1ns/1ps

module mce_core_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int RPT_DEPTH = 65536;
  localparam int UPD_DEPTH = 32768;
  localparam int CREDITS = 8;
  localparam int CFG_LIMIT = 9;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int FAIL_LIMIT = 5;
  localparam int FIGURES = 6;

  localparam logic [2:0] EV_END = 3'd0;
  localparam logic [2:0] EV_COMMAND = 3'd1;
  localparam logic [2:0] EV_WRITE = 3'd2;
  localparam logic [2:0] EV_READ = 3'd3;
  localparam logic [2:0] EV_RESET = 3'd4;
  localparam logic [2:0] EV_IDLE = 3'd5;
  localparam logic [2:0] EV_CONTROL = 3'd6;
  localparam logic [2:0] EV_DRAIN = 3'd7;

  logic clk;
  logic rst_n;
  logic ord_valid;
  logic [164:0] ord_data;
  logic ord_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic rpt_credit;
  logic upd_valid;
  logic [95:0] upd_data;
  logic upd_credit;
  logic cfg_valid;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  mce_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ord_valid  (ord_valid),
    .ord_data   (ord_data),
    .ord_credit (ord_credit),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_credit (rpt_credit),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_credit (upd_credit),
    .cfg_valid  (cfg_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic rst_n_next;
  logic ord_valid_next;
  logic [164:0] ord_data_next;
  logic rpt_credit_next;
  logic upd_credit_next;
  logic cfg_valid_next;
  logic cfg_we_next;
  logic [5:0] cfg_addr_next;
  logic [31:0] cfg_wdata_next;

  logic [167:0] stim [0:STIM_DEPTH-1];
  logic [127:0] rpt_expected [0:RPT_DEPTH-1];
  logic [95:0] upd_expected [0:UPD_DEPTH-1];

  string run_name;
  string parts [$];
  int part;
  real period_ns;

  // bench state
  int ip;
  int cycle;
  int stall;
  int failures;
  bit finished;
  bit reset_seen;
  int rst_count;
  int idle_count;
  int settle_count;
  int tail_count;
  int ord_credits;
  int rpt_index;
  int rpt_end;
  int rpt_outstanding;
  int rpt_owed;
  int upd_index;
  int upd_end;
  int upd_outstanding;
  int upd_owed;
  bit hold_rpt;
  bit hold_upd;
  bit extra_rpt;
  bit extra_upd;
  bit overrun;
  int overrun_wait;
  int repeat_left;
  int rpt_repeat;
  bit cfg_pending;
  int cfg_wait;
  logic [31:0] cfg_expected;
  logic [31:0] cfg_mask;
  int cfg_event;
  bit window_open;
  int window_start;
  int window_pulses;
  real figure_sum [1:FIGURES];
  int figure_windows [1:FIGURES];
  real figure_worst [1:FIGURES];
  bit figure_seen [1:FIGURES];
  int figure_code;
  logic [167:0] event_word;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s cycle %0d event %0d: %s", run_name, cycle, ip, message);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d mismatches", run_name, failures);
      $error("mismatch");
      $finish;
    end
  endtask

  function automatic string describe_report(input logic [127:0] word);
    if (word[127:125] == 3'd1)
      return $sformatf("ack id %h status %0d qty %0d filled %0d seq %0d part %0d reason %0d instr %0d side %0d",
                       word[115:84], word[83:80], word[79:64], word[63:48], word[47:16], word[15:4],
                       word[3:0], word[123:116], word[124]);
    if (word[127:125] == 3'd2)
      return $sformatf("exec aggr %h rest %h price %0d qty %0d rest_open %0d instr %0d side %0d",
                       word[115:84], word[83:52], word[51:36], word[35:20], word[19:4],
                       word[123:116], word[124]);
    return $sformatf("type %0d", word[127:125]);
  endfunction

  function automatic string describe_update(input logic [95:0] word);
    return $sformatf("instr %0d bid %0d x %0d ask %0d x %0d", word[95:88], word[87:72], word[71:46],
                     word[45:30], word[29:4]);
  endfunction

  // end of the current segment: the next reset or the end event carries it
  task automatic find_segment_end(input int from);
    int index;
    index = from;
    while (index < STIM_DEPTH && stim[index][167:165] != EV_RESET && stim[index][167:165] != EV_END)
      index++;
    if (index >= STIM_DEPTH) begin
      rpt_end = 0;
      upd_end = 0;
    end else begin
      rpt_end = int'(stim[index][63:32]);
      upd_end = int'(stim[index][95:64]);
    end
  endtask

  task automatic start_access(input logic [167:0] word);
    cfg_valid_next <= 1'b1;
    cfg_we_next <= word[167:165] == EV_WRITE;
    cfg_addr_next <= word[101:96];
    cfg_wdata_next <= word[167:165] == EV_WRITE ? word[31:0] : 32'd0;
    cfg_expected = word[167:165] == EV_WRITE ? 32'd0 : word[31:0];
    cfg_mask = word[167:165] == EV_WRITE ? 32'hffffffff : word[63:32];
    cfg_pending = 1'b1;
    cfg_wait = 0;
    cfg_event = ip;
  endtask

  // a register access right behind a command goes out in the same cycle
  task automatic send_command(input logic [167:0] word);
    ord_valid_next <= 1'b1;
    ord_data_next <= word[164:0];
    stall = 0;
    if (repeat_left > 1) begin
      repeat_left--;
      return;
    end
    repeat_left = 0;
    ip++;
    if (stim[ip][167:165] == EV_WRITE || stim[ip][167:165] == EV_READ) begin
      start_access(stim[ip]);
      ip++;
    end
  endtask

  function automatic string figure_name(input int code);
    case (code)
      1: return "core_cycles_per_order";
      2: return "core_cycles_per_modify";
      3: return "core_cycles_per_modify_one_book";
      4: return "core_cycles_per_order_same_fill";
      5: return "core_cycles_per_order_same_rest";
      default: return "core_cycles_per_order_same_better";
    endcase
  endfunction

  // each case of a run gives its own mean, and the run keeps the slowest
  task automatic close_figures();
    real mean;
    for (int code = 1; code <= FIGURES; code++) begin
      if (figure_windows[code] > 0) begin
        mean = figure_sum[code] / real'(figure_windows[code]);
        if (!figure_seen[code] || mean > figure_worst[code])
          figure_worst[code] = mean;
        figure_seen[code] = 1'b1;
      end
      figure_sum[code] = 0.0;
      figure_windows[code] = 0;
    end
  endtask

  // the same-side figure is the slowest of the three streams
  task automatic print_figures();
    real slowest;
    bit same_side;
    slowest = 0.0;
    same_side = 1'b0;
    close_figures();
    for (int code = 1; code <= FIGURES; code++) begin
      if (figure_seen[code]) begin
        $display("FIGURE %s %0.3f", figure_name(code), figure_worst[code]);
        if (code >= 4) begin
          same_side = 1'b1;
          if (figure_worst[code] > slowest)
            slowest = figure_worst[code];
        end
      end
    end
    if (same_side)
      $display("FIGURE core_cycles_per_order_same_side %0.3f", slowest);
  endtask

  task automatic load_part(input int index);
    run_name = parts[index];
    for (int word = 0; word < STIM_DEPTH; word++)
      stim[word] = '0;
    $readmemh({"tests/cases/core_", run_name, ".stim"}, stim);
    $readmemh({"tests/cases/core_", run_name, ".rpt"}, rpt_expected);
    $readmemh({"tests/cases/core_", run_name, ".upd"}, upd_expected);
    if (stim[0][167:165] !== EV_RESET) begin
      $display("BENCH FAIL %s: no stimulus in tests/cases/core_%s.stim", run_name, run_name);
      $error("no stimulus");
      $finish;
    end
    $display("run %s period %0.3f ns", run_name, period_ns);
  endtask

  function automatic bit drained(input logic [167:0] word);
    return rpt_index >= int'(word[63:32]) && upd_index >= int'(word[95:64]) &&
           ord_credits == CREDITS && !cfg_pending;
  endfunction

  initial begin
    string test_name;
    string seeds;
    string seed;
    clk = 1'b0;
    rst_n = 1'b0;
    ord_valid = 1'b0;
    ord_data = '0;
    rpt_credit = 1'b0;
    upd_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ip = 0;
    cycle = 0;
    stall = 0;
    failures = 0;
    finished = 1'b0;
    reset_seen = 1'b0;
    rst_count = 0;
    idle_count = 0;
    settle_count = 0;
    tail_count = 0;
    ord_credits = 0;
    rpt_index = 0;
    rpt_end = 0;
    rpt_outstanding = 0;
    rpt_owed = 0;
    upd_index = 0;
    upd_end = 0;
    upd_outstanding = 0;
    upd_owed = 0;
    hold_rpt = 1'b0;
    hold_upd = 1'b0;
    extra_rpt = 1'b0;
    extra_upd = 1'b0;
    overrun = 1'b0;
    overrun_wait = 0;
    repeat_left = 0;
    rpt_repeat = 0;
    cfg_pending = 1'b0;
    cfg_wait = 0;
    cfg_expected = '0;
    cfg_mask = '0;
    cfg_event = 0;
    window_open = 1'b0;
    window_start = 0;
    window_pulses = 0;
    figure_code = 0;
    event_word = '0;

    rst_n_next = rst_n;
    ord_valid_next = ord_valid;
    ord_data_next = ord_data;
    rpt_credit_next = rpt_credit;
    upd_credit_next = upd_credit;
    cfg_valid_next = cfg_valid;
    cfg_we_next = cfg_we;
    cfg_addr_next = cfg_addr;
    cfg_wdata_next = cfg_wdata;

    for (int code = 1; code <= FIGURES; code++) begin
      figure_sum[code] = 0.0;
      figure_windows[code] = 0;
      figure_worst[code] = 0.0;
      figure_seen[code] = 1'b0;
    end

    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";

    // +seed=1,3 plays the case files of both seeds back to back
    if ($value$plusargs("seed=%s", seeds)) begin
      seed = "";
      for (int index = 0; index <= seeds.len(); index++) begin
        if (index == seeds.len() || seeds[index] == ",") begin
          parts.push_back({test_name, "_", seed});
          seed = "";
        end else
          seed = {seed, seeds.substr(index, index)};
      end
    end else
      parts.push_back(test_name);
    part = 0;
    load_part(part);

    forever #(period_ns * 0.5) clk = ~clk;
  end

  // inputs change on the falling edge, away from the edge that samples them
  always @(negedge clk) begin
    rst_n <= rst_n_next;
    ord_valid <= ord_valid_next;
    ord_data <= ord_data_next;
    rpt_credit <= rpt_credit_next;
    upd_credit <= upd_credit_next;
    cfg_valid <= cfg_valid_next;
    cfg_we <= cfg_we_next;
    cfg_addr <= cfg_addr_next;
    cfg_wdata <= cfg_wdata_next;
  end

  always @(posedge clk) begin
    cycle++;
    stall++;
    if (cycle > CYCLE_LIMIT) begin
      failures = FAIL_LIMIT - 1;
      fail("cycle limit reached");
    end
    if (stall > STALL_LIMIT) begin
      failures = FAIL_LIMIT - 1;
      fail($sformatf("watchdog: no progress, event kind %0d, reports %0d of %0d, updates %0d of %0d, order credits %0d",
                     stim[ip][167:165], rpt_index, rpt_end, upd_index, upd_end, ord_credits));
    end

    // outputs, judged only once a reset has acted and while rst_n is high
    if (rst_n && reset_seen) begin
      if ($isunknown({ord_credit, rpt_valid, upd_valid, cfg_rvalid}))
        fail("unknown value on a valid or credit output");

      if (ord_credit === 1'b1) begin
        ord_credits++;
        if (window_open)
          window_pulses++;
        if (ord_credits > CREDITS)
          fail("more than 8 order credits returned");
      end

      if (rpt_valid === 1'b1) begin
        stall = 0;
        if (rpt_outstanding >= CREDITS)
          fail("report sent without a credit");
        rpt_outstanding++;
        rpt_owed++;
        if (rpt_index >= rpt_end)
          fail($sformatf("unexpected report %h (%s)", rpt_data, describe_report(rpt_data)));
        else if (rpt_data !== rpt_expected[rpt_index])
          fail($sformatf("report %0d: expected %h (%s), got %h (%s)", rpt_index,
                         rpt_expected[rpt_index], describe_report(rpt_expected[rpt_index]),
                         rpt_data, describe_report(rpt_data)));
        if (rpt_repeat > 0)
          rpt_repeat--;
        else
          rpt_index++;
      end

      if (upd_valid === 1'b1) begin
        stall = 0;
        if (upd_outstanding >= CREDITS)
          fail("update sent without a credit");
        upd_outstanding++;
        upd_owed++;
        if (upd_index >= upd_end)
          fail($sformatf("unexpected update %h (%s)", upd_data, describe_update(upd_data)));
        else if (upd_data !== upd_expected[upd_index])
          fail($sformatf("update %0d: expected %h (%s), got %h (%s)", upd_index,
                         upd_expected[upd_index], describe_update(upd_expected[upd_index]),
                         upd_data, describe_update(upd_data)));
        upd_index++;
      end

      if (cfg_rvalid === 1'b1) begin
        if (!cfg_pending)
          fail("register response without an access");
        else if ((cfg_rdata & cfg_mask) !== (cfg_expected & cfg_mask))
          fail($sformatf("register event %0d: expected %h mask %h, got %h", cfg_event, cfg_expected,
                         cfg_mask, cfg_rdata));
        cfg_pending = 1'b0;
      end else if (cfg_pending) begin
        cfg_wait++;
        if (cfg_wait > CFG_LIMIT) begin
          fail($sformatf("register event %0d: no response within 8 cycles", cfg_event));
          cfg_pending = 1'b0;
        end
      end
    end
    if (!rst_n)
      reset_seen = 1'b1;

    // credits back to the core
    rpt_credit_next <= 1'b0;
    if (rst_n && rst_count == 0 && !hold_rpt) begin
      if (rpt_owed > 0) begin
        rpt_credit_next <= 1'b1;
        rpt_owed--;
        rpt_outstanding--;
      end else if (extra_rpt) begin
        rpt_credit_next <= 1'b1;
        extra_rpt = 1'b0;
      end
    end
    upd_credit_next <= 1'b0;
    if (rst_n && rst_count == 0 && !hold_upd) begin
      if (upd_owed > 0) begin
        upd_credit_next <= 1'b1;
        upd_owed--;
        upd_outstanding--;
      end else if (extra_upd) begin
        upd_credit_next <= 1'b1;
        extra_upd = 1'b0;
      end
    end

    // stimulus
    ord_valid_next <= 1'b0;
    cfg_valid_next <= 1'b0;
    // the event after a reset goes out in the first cycle in which rst_n is high
    if (rst_count > 0) begin
      rst_count--;
      if (rst_count == 0)
        rst_n_next <= 1'b1;
    end
    if (rst_count == 0) begin
      if (idle_count > 0) begin
        idle_count--;
        stall = 0;
      end else if (settle_count > 0) begin
        settle_count--;
        stall = 0;
      end else if (tail_count > 0) begin
        tail_count--;
        stall = 0;
        if (tail_count == 0) begin
          if (rpt_index != rpt_end || upd_index != upd_end)
            fail($sformatf("streams incomplete: reports %0d of %0d, updates %0d of %0d", rpt_index,
                           rpt_end, upd_index, upd_end));

          // next seed's files, which start with their own reset event
          if (failures == 0 && part + 1 < parts.size()) begin
            $display("run %s done at cycle %0d", run_name, cycle);
            close_figures();
            part++;
            load_part(part);
            ip = 0;
            finished = 1'b0;
            hold_rpt = 1'b0;
            hold_upd = 1'b0;
            overrun = 1'b0;
            overrun_wait = 0;
            window_open = 1'b0;
          end else begin
            if (failures == 0) begin
              print_figures();
              $display("BENCH PASS");
            end else begin
              $display("BENCH FAIL %s: %0d mismatches", run_name, failures);
              $error("mismatch");
            end
            $finish;
          end
        end
      end else if (!cfg_pending && !finished) begin
        event_word = stim[ip];
        case (event_word[167:165])
          EV_COMMAND: begin
            // an overrun command goes once the queue has stayed full, then report credits flow again
            if (overrun && ord_credits == 0) begin
              overrun_wait++;
              if (overrun_wait >= 64) begin
                overrun = 1'b0;
                overrun_wait = 0;
                hold_rpt = 1'b0;
                send_command(event_word);
              end
            end else if (ord_credits > 0) begin
              ord_credits--;
              overrun_wait = 0;
              send_command(event_word);
            end
          end
          EV_WRITE, EV_READ: begin
            start_access(event_word);
            ip++;
            stall = 0;
          end
          EV_RESET: begin
            rst_n_next <= 1'b0;
            rst_count = int'(event_word[31:0]);
            if (rst_count < 1)
              rst_count = 1;
            rpt_index = int'(event_word[63:32]);
            upd_index = int'(event_word[95:64]);
            repeat_left = 0;
            rpt_repeat = 0;
            find_segment_end(ip + 1);
            ord_credits = 0;
            rpt_outstanding = 0;
            rpt_owed = 0;
            upd_outstanding = 0;
            upd_owed = 0;
            extra_rpt = 1'b0;
            extra_upd = 1'b0;
            ip++;
            stall = 0;
          end
          EV_IDLE: begin
            idle_count = int'(event_word[31:0]);
            ip++;
            stall = 0;
          end
          EV_CONTROL: begin
            hold_rpt = event_word[0];
            hold_upd = event_word[1];
            if (event_word[2]) begin
              window_open = 1'b1;
              window_start = cycle;
              window_pulses = 0;
            end
            if (event_word[3]) begin
              window_open = 1'b0;
              figure_code = int'(event_word[7:4]);
              if (window_pulses == 0)
                fail("measurement window saw no completed command");
              else if (figure_code < 1 || figure_code > FIGURES)
                fail($sformatf("unknown figure code %0d", figure_code));
              else begin
                figure_sum[figure_code] += real'(cycle - window_start) / real'(window_pulses);
                figure_windows[figure_code]++;
              end
            end
            if (event_word[8]) begin
              overrun = 1'b1;
              overrun_wait = 0;
            end
            if (event_word[9])
              extra_rpt = 1'b1;
            if (event_word[10])
              extra_upd = 1'b1;
            // the next command goes out that many times, each copy expecting the same single report
            if (event_word[11]) begin
              repeat_left = int'(event_word[63:32]);
              rpt_repeat = repeat_left - 1;
            end
            ip++;
            stall = 0;
          end
          EV_DRAIN: begin
            if (drained(event_word)) begin
              settle_count = int'(event_word[31:0]);
              ip++;
              stall = 0;
            end
          end
          default: begin
            if (drained(event_word)) begin
              finished = 1'b1;
              tail_count = 64;
              stall = 0;
            end
          end
        endcase
      end
    end
  end

endmodule

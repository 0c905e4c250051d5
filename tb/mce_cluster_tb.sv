`timescale 1ns/1ps

module mce_cluster_tb;

  import mce_pkg::*;

  localparam int CORES = 8;
  localparam int REJECT_STREAM = CORES;
  localparam int STREAMS = CORES + 1;
  localparam int RECORD_BITS = 168;
  localparam int MAX_RECORDS = 65536;
  localparam int QUEUE_DEPTH = 16384;
  localparam int CREDIT_SLOTS = 64;

  // The cores leave reset at least 16 cycles after rst_n rises and clear their hash for 256 cycles before they
  // return credits, so ord_ready can't rise earlier.
  localparam int MIN_READY_CYCLES = 272;

  // rst_n is asynchronous and passes a two-stage synchronizer before it clears the ready flop, so orders may
  // still be taken at the first three edges that see it low. They are lost with the rest of the traffic.
  localparam int RESET_TAKE_ALLOWANCE = 3;

  // For the same reason the output registers are cleared one edge later still. Reports and updates taken at the
  // first four edges after rst_n falls belong to the traffic before the reset, even when rst_n has risen again.
  localparam int RESET_OUTPUT_EDGES = 4;

  // At power-up the gateway and the publisher are in reset with the cluster, and the output registers hold
  // whatever state they started in until the reset reaches them (the book merge at the spine's foot last), so
  // nothing is taken before the power-on reset ends.
  bit power_up = 1'b1;

  // The publisher's link logic is reset with the cluster, which holds its reset for 16 cycles after rst_n rises.
  // Updates that arrive until then are discarded and earn no credit.
  localparam int PUBLISHER_RESET_CYCLES = 16;

  // Updates of the traffic before a reset may leave at the first five edges after rst_n falls, and none after
  // that until new commands are taken (Interface, "Resets").
  localparam int RESET_UPDATE_EDGES = 5;

  // case record kinds, bits 167:160
  localparam logic [7:0] REC_END = 8'h00;
  localparam logic [7:0] REC_COMMAND = 8'h01;
  localparam logic [7:0] REC_REPORT = 8'h02;
  localparam logic [7:0] REC_UPDATE = 8'h03;
  localparam logic [7:0] REC_DRAIN = 8'h04;
  localparam logic [7:0] REC_WRITE = 8'h05;
  localparam logic [7:0] REC_READ = 8'h06;
  localparam logic [7:0] REC_EVENT = 8'h07;

  // events, bits 159:152
  localparam logic [7:0] EV_MAIN_RESET = 8'h01;
  localparam logic [7:0] EV_MGMT_RESET = 8'h02;
  localparam logic [7:0] EV_RESET_ACCESS = 8'h03;
  localparam logic [7:0] EV_CREDIT_HOLD = 8'h04;
  localparam logic [7:0] EV_EXTRA_CREDIT = 8'h05;
  localparam logic [7:0] EV_MEASURE = 8'h06;
  localparam logic [7:0] EV_ACK_RESET = 8'h07;

  // idle cycles before an acknowledge followed by a main reset
  localparam int ACK_RESET_IDLE = 400;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ord_valid = 1'b0;
  logic [127:0] ord_data = '0;
  logic ord_ready;
  logic rpt0_valid;
  logic [127:0] rpt0_data;
  logic rpt0_ready = 1'b0;
  logic rpt1_valid;
  logic [127:0] rpt1_data;
  logic rpt1_ready = 1'b0;
  logic book_valid;
  logic [95:0] book_data;
  logic book_credit = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic ctl_ack;
  logic [31:0] ctl_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mce_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ord_valid  (ord_valid),
    .ord_data   (ord_data),
    .ord_ready  (ord_ready),
    .rpt0_valid (rpt0_valid),
    .rpt0_data  (rpt0_data),
    .rpt0_ready (rpt0_ready),
    .rpt1_valid (rpt1_valid),
    .rpt1_data  (rpt1_data),
    .rpt1_ready (rpt1_ready),
    .book_valid (book_valid),
    .book_data  (book_data),
    .book_credit(book_credit),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .ctl_req    (ctl_req),
    .ctl_we     (ctl_we),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  string case_path;
  int seed = 1;
  int unsigned random_state = 32'h2545f491;
  real period_ns = 0.851;
  int max_cycles = 60000;
  int stall_limit = 4000;
  int order_percent = 100;
  int ready_percent [2] = '{100, 100};
  int ready_burst = 1;
  int credit_delay_min = 1;
  int credit_delay_max = 1;

  // case file
  logic [RECORD_BITS-1:0] records [0:MAX_RECORDS-1];

  // commands to offer
  logic [127:0] command_queue [0:MAX_RECORDS-1];
  int command_head = 0;
  int command_tail = 0;
  bit offer_flush = 1'b0;

  // expected streams, cores 0 to 7 and the cluster's own rejects
  logic [127:0] report_queue [STREAMS][QUEUE_DEPTH];
  int report_head [STREAMS];
  int report_tail [STREAMS];
  logic [95:0] update_queue [CORES][QUEUE_DEPTH];
  int update_head [CORES];
  int update_tail [CORES];

  // dispatch table as the bench has written it
  logic [2:0] table_core [NUM_INSTRUMENTS];

  // counters
  longint cycle = 0;
  longint last_progress = 0;
  longint orders_taken = 0;
  longint orders_refused = 0;
  longint reports_taken = 0;
  longint updates_taken = 0;
  longint reports_per_stream [STREAMS];
  int reset_low_edges = 0;
  longint reset_release_cycle = -1;
  longint reset_fall_cycle = -1;
  bit ready_seen_after_reset = 1'b0;
  int reset_takes = 0;

  // publisher
  int publisher_held = 0;
  longint credit_due [CREDIT_SLOTS];
  int credit_count = 0;
  bit credit_hold = 1'b0;
  int extra_credits = 0;

  // reset windows
  longint report_stale_until = -1;
  longint update_stale_until = -1;
  bit publisher_reset = 1'b0;
  int report_barrier [STREAMS];
  int update_barrier [CORES];

  // lane hold check
  bit lane_waiting [2];
  logic [127:0] lane_word [2];
  int ready_run [2];

  function automatic string describe_report(logic [127:0] word);
    string text;
    if (word[RPT_TYPE_HI:RPT_TYPE_LO] == RPT_ACK) begin
      text = $sformatf("ack side %0d instr %0d id %0h status %0d qty %0d filled %0d seq %0d part %0h reason %0d",
                       word[ACK_SIDE], word[ACK_INSTR_HI:ACK_INSTR_LO], word[ACK_ID_HI:ACK_ID_LO],
                       word[ACK_STATUS_HI:ACK_STATUS_LO], word[ACK_LEAVES_HI:ACK_LEAVES_LO],
                       word[ACK_FILLED_HI:ACK_FILLED_LO], word[ACK_SEQ_HI:ACK_SEQ_LO],
                       word[ACK_PART_HI:ACK_PART_LO], word[ACK_REASON_HI:ACK_REASON_LO]);
    end
    else if (word[RPT_TYPE_HI:RPT_TYPE_LO] == RPT_EXEC) begin
      text = $sformatf("exec side %0d instr %0d aggressor %0h resting %0h price %0d qty %0d resting open %0d",
                       word[EXE_SIDE], word[EXE_INSTR_HI:EXE_INSTR_LO], word[EXE_AGGR_ID_HI:EXE_AGGR_ID_LO],
                       word[EXE_REST_ID_HI:EXE_REST_ID_LO], word[EXE_PRICE_HI:EXE_PRICE_LO],
                       word[EXE_QTY_HI:EXE_QTY_LO], word[EXE_REST_LEAVES_HI:EXE_REST_LEAVES_LO]);
    end
    else begin
      text = "unknown type";
    end
    return $sformatf("%032h (%s)", word, text);
  endfunction

  function automatic string describe_update(logic [95:0] word);
    return $sformatf("%024h (instr %0d bid %0d x %0d ask %0d x %0d)", word,
                     word[UPD_INSTR_HI:UPD_INSTR_LO], word[UPD_BID_PRICE_HI:UPD_BID_PRICE_LO],
                     word[UPD_BID_QTY_HI:UPD_BID_QTY_LO], word[UPD_ASK_PRICE_HI:UPD_ASK_PRICE_LO],
                     word[UPD_ASK_QTY_HI:UPD_ASK_QTY_LO]);
  endfunction

  task automatic fail(string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic string stream_name(int stream);
    if (stream == REJECT_STREAM)
      return "cluster rejects";
    return $sformatf("core %0d", stream);
  endfunction

  function automatic int report_stream(logic [127:0] word);
    if (word[RPT_TYPE_HI:RPT_TYPE_LO] == RPT_ACK && word[ACK_STATUS_HI:ACK_STATUS_LO] == REJ_INSTRUMENT)
      return REJECT_STREAM;
    return int'(table_core[word[ACK_INSTR_HI:ACK_INSTR_LO]]);
  endfunction

  function automatic bit streams_empty();
    for (int s = 0; s < STREAMS; s++) begin
      if (report_head[s] != report_tail[s])
        return 1'b0;
    end
    for (int c = 0; c < CORES; c++) begin
      if (update_head[c] != update_tail[c])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string outstanding();
    string text = "";
    for (int s = 0; s < STREAMS; s++) begin
      if (report_head[s] != report_tail[s])
        text = {text, $sformatf("\n  %s: %0d reports missing, next %s", stream_name(s),
                                report_tail[s] - report_head[s],
                                describe_report(report_queue[s][report_head[s] % QUEUE_DEPTH]))};
    end
    for (int c = 0; c < CORES; c++) begin
      if (update_head[c] != update_tail[c])
        text = {text, $sformatf("\n  core %0d: %0d updates missing, next %s", c,
                                update_tail[c] - update_head[c],
                                describe_update(update_queue[c][update_head[c] % QUEUE_DEPTH]))};
    end
    if (command_head != command_tail || ord_valid)
      text = {text, $sformatf("\n  %0d commands not taken, ord_ready %b", command_tail - command_head, ord_ready)};
    return text;
  endfunction

  function automatic void reset_table();
    for (int i = 0; i < NUM_INSTRUMENTS; i++)
      table_core[i] = 3'(i / NUM_BOOKS);
  endfunction

  // traffic from before a reset
  function automatic void mark_reset();
    reset_fall_cycle = cycle;
    report_stale_until = cycle + RESET_OUTPUT_EDGES - 1;
    publisher_reset = 1'b1;
    update_stale_until = -1;
    for (int s = 0; s < STREAMS; s++)
      report_barrier[s] = report_tail[s];
    for (int c = 0; c < CORES; c++)
      update_barrier[c] = update_tail[c];
  endfunction

  function automatic void mark_release();
    update_stale_until = cycle + PUBLISHER_RESET_CYCLES - 1;
    if (update_stale_until < report_stale_until)
      update_stale_until = report_stale_until;
  endfunction

  function automatic bit in_report_window();
    return report_stale_until >= 0 && cycle <= report_stale_until;
  endfunction

  function automatic bit in_update_window();
    return publisher_reset;
  endfunction

  function automatic void retire_reset();
    if (report_stale_until >= 0 && cycle > report_stale_until) begin
      for (int s = 0; s < STREAMS; s++)
        report_head[s] = report_barrier[s];
      report_stale_until = -1;
    end
    if (publisher_reset && update_stale_until >= 0 && cycle > update_stale_until) begin
      for (int c = 0; c < CORES; c++)
        update_head[c] = update_barrier[c];
      reset_table();
      publisher_reset = 1'b0;
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic int random_delay();
    return credit_delay_min + int'(random_below(credit_delay_max - credit_delay_min + 1));
  endfunction

  // clocks
  initial begin
    int period_ps;
    real low_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ns = (period_ps / 2) / 1000.0;
    high_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      mgmt_clk = ~mgmt_clk;
    end
  end

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: %0d cycles reached%s", max_cycles, outstanding()));
  end

  // gateway orders
  always @(posedge clk) begin
    if (!rst_n)
      reset_low_edges = reset_low_edges + 1;
    else
      reset_low_edges = 0;
    if (rst_n)
      power_up = 1'b0;

    if (ord_valid && !ord_ready)
      orders_refused = orders_refused + 1;

    if (ord_valid && ord_ready) begin
      if (!rst_n) begin
        reset_takes = reset_takes + 1;
        if (reset_low_edges > RESET_TAKE_ALLOWANCE)
          fail($sformatf("order taken in reset cycle %0d", reset_low_edges));
      end
      orders_taken = orders_taken + 1;
      last_progress = cycle;
      command_head = command_head + 1;
    end

    if (!rst_n && reset_low_edges > RESET_TAKE_ALLOWANCE && ord_ready)
      fail($sformatf("ord_ready high in reset cycle %0d", reset_low_edges));

    // after a short reset ord_ready may still be high until the domain has entered reset
    if (rst_n && reset_release_cycle >= 0 && !ready_seen_after_reset && ord_ready
        && cycle - reset_fall_cycle >= RESET_TAKE_ALLOWANCE) begin
      ready_seen_after_reset = 1'b1;
      $display("cycle %0d: ord_ready rose %0d cycles after the reset ended", cycle, cycle - reset_release_cycle);
      if (cycle - reset_release_cycle < MIN_READY_CYCLES)
        fail($sformatf("ord_ready rose %0d cycles after the reset ended, before the cores can return credits",
                       cycle - reset_release_cycle));
    end

    if (offer_flush) begin
      offer_flush = 1'b0;
      ord_valid <= 1'b0;
      if (command_head != command_tail) begin
        ord_valid <= 1'b1;
        ord_data <= command_queue[command_head];
      end
    end
    else if (ord_valid && !ord_ready) begin
      ord_valid <= 1'b1;
    end
    else if (command_head != command_tail && random_below(100) < order_percent) begin
      ord_valid <= 1'b1;
      ord_data <= command_queue[command_head];
    end
    else begin
      ord_valid <= 1'b0;
    end
  end

  // gateway reports
  task automatic take_report(int lane, logic [127:0] word);
    int stream;
    logic [127:0] expected;
    if ($isunknown(word))
      fail($sformatf("lane %0d: report with unknown bits %032h", lane, word));
    stream = report_stream(word);
    reports_taken = reports_taken + 1;
    reports_per_stream[stream] = reports_per_stream[stream] + 1;
    last_progress = cycle;
    if (report_head[stream] == report_tail[stream])
      fail($sformatf("lane %0d: unexpected report for %s: %s", lane, stream_name(stream), describe_report(word)));
    expected = report_queue[stream][report_head[stream] % QUEUE_DEPTH];
    if (word !== expected)
      fail($sformatf("lane %0d: report %0d of %s differs\n  expected %s\n  got      %s", lane,
                     reports_per_stream[stream] - 1, stream_name(stream), describe_report(expected),
                     describe_report(word)));
    report_head[stream] = report_head[stream] + 1;
  endtask

  function automatic bit next_ready(int lane);
    if (ready_run[lane] > 0) begin
      ready_run[lane] = ready_run[lane] - 1;
      return lane == 0 ? rpt0_ready : rpt1_ready;
    end
    ready_run[lane] = int'(random_below(ready_burst));
    return random_below(100) < ready_percent[lane];
  endfunction

  always @(posedge clk) begin
    retire_reset();

    if (rst_n && ready_seen_after_reset && $isunknown({ord_ready, rpt0_valid, rpt1_valid, book_valid}))
      fail($sformatf("unknown handshake output: ord_ready %b rpt0_valid %b rpt1_valid %b book_valid %b", ord_ready,
                     rpt0_valid, rpt1_valid, book_valid));

    if (rst_n && rpt0_valid && rpt1_valid && !$isunknown({rpt0_data, rpt1_data})
        && report_stream(rpt0_data) == report_stream(rpt1_data))
      fail($sformatf("both lanes hold reports of %s\n  lane 0 %s\n  lane 1 %s",
                     stream_name(report_stream(rpt0_data)), describe_report(rpt0_data), describe_report(rpt1_data)));

    if (rst_n && lane_waiting[0] && (!rpt0_valid || rpt0_data !== lane_word[0]))
      fail($sformatf("lane 0 changed before its report was taken\n  held %s\n  now  valid %b %s",
                     describe_report(lane_word[0]), rpt0_valid, describe_report(rpt0_data)));
    if (rst_n && lane_waiting[1] && (!rpt1_valid || rpt1_data !== lane_word[1]))
      fail($sformatf("lane 1 changed before its report was taken\n  held %s\n  now  valid %b %s",
                     describe_report(lane_word[1]), rpt1_valid, describe_report(rpt1_data)));

    if (rpt0_valid && rpt0_ready && !power_up)
      take_report(0, rpt0_data);
    if (rpt1_valid && rpt1_ready && !power_up)
      take_report(1, rpt1_data);

    // a report still waiting when the reset reaches the egress is lost
    lane_waiting[0] = rst_n && !in_report_window() && rpt0_valid && !rpt0_ready;
    lane_word[0] = rpt0_data;
    lane_waiting[1] = rst_n && !in_report_window() && rpt1_valid && !rpt1_ready;
    lane_word[1] = rpt1_data;

    rpt0_ready <= next_ready(0);
    rpt1_ready <= next_ready(1);
  end

  // publisher
  always @(posedge clk) begin
    bit send;
    logic [95:0] expected;
    int core;

    retire_reset();

    if (book_valid && !power_up) begin
      if ($isunknown(book_data))
        fail($sformatf("update with unknown bits %024h", book_data));
      if (publisher_reset && cycle - reset_fall_cycle >= RESET_UPDATE_EDGES)
        fail($sformatf("update at edge %0d after rst_n fell, none may leave after edge %0d: %s",
                       cycle - reset_fall_cycle + 1, RESET_UPDATE_EDGES, describe_update(book_data)));
      core = int'(table_core[book_data[UPD_INSTR_HI:UPD_INSTR_LO]]);
      updates_taken = updates_taken + 1;
      last_progress = cycle;
      if (update_head[core] == update_tail[core])
        fail($sformatf("unexpected update for core %0d: %s", core, describe_update(book_data)));
      expected = update_queue[core][update_head[core] % QUEUE_DEPTH];
      if (book_data !== expected)
        fail($sformatf("update of core %0d differs\n  expected %s\n  got      %s", core, describe_update(expected),
                       describe_update(book_data)));
      update_head[core] = update_head[core] + 1;
      if (rst_n && !in_update_window()) begin
        if (publisher_held >= BOOK_CREDITS)
          fail($sformatf("update sent without a credit, publisher holds %0d", publisher_held));
        publisher_held = publisher_held + 1;
        credit_due[credit_count] = cycle + random_delay();
        credit_count = credit_count + 1;
      end
    end

    send = 1'b0;
    if (!rst_n) begin
      publisher_held = 0;
      credit_count = 0;
    end
    else if (extra_credits > 0) begin
      extra_credits = extra_credits - 1;
      send = 1'b1;
    end
    else if (!credit_hold && credit_count > 0) begin
      if (credit_due[0] <= cycle) begin
        for (int i = 1; i < credit_count; i++)
          credit_due[i - 1] = credit_due[i];
        credit_count = credit_count - 1;
        publisher_held = publisher_held - 1;
        send = 1'b1;
      end
    end
    book_credit <= send;
  end

  // control host
  bit access_now = 1'b0;

  task automatic control_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    if (!access_now)
      @(negedge mgmt_clk);
    access_now = 1'b0;
    if (ctl_ack !== 1'b0)
      fail($sformatf("ctl_ack is %b before the access to %03h", ctl_ack, address));
    ctl_we = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("control access to %03h not acknowledged", address));
    end while (ctl_ack !== 1'b1);
    read_data = ctl_rdata;
    @(negedge mgmt_clk);
    ctl_req = 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("ctl_ack stays high after the access to %03h", address));
    end while (ctl_ack !== 1'b0);
    if (write && address < 12'h100)
      table_core[address[7:0]] = data[2:0];
  endtask

  task automatic control_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    control_access(1'b0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("control read of %03h: expected %08h, got %08h (mask %08h)", address, expected, value, mask));
  endtask

  task automatic wait_for_ack_low();
    int waited = 0;
    while (ctl_ack !== 1'b0) begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > 4000)
        fail("ctl_ack does not fall after the management reset");
    end
  endtask

  // sequencing
  task automatic wait_taken(longint count);
    while (orders_taken < count) begin
      @(negedge clk);
      if (cycle - last_progress > stall_limit)
        fail($sformatf("no progress while waiting for %0d orders to be taken%s", count, outstanding()));
    end
  endtask

  task automatic drain();
    last_progress = cycle;
    while (command_head != command_tail || ord_valid || !streams_empty()) begin
      @(negedge clk);
      if (cycle - last_progress > stall_limit)
        fail($sformatf("no progress for %0d cycles%s", stall_limit, outstanding()));
    end
  endtask

  task automatic main_reset(int low_cycles);
    rst_n = 1'b0;
    mark_reset();
    repeat (low_cycles) @(negedge clk);
    command_head = command_tail;
    ready_seen_after_reset = 1'b0;
    reset_release_cycle = cycle;
    mark_release();
    rst_n = 1'b1;
  endtask

  task automatic event_main_reset(logic [RECORD_BITS-1:0] record);
    longint start = orders_taken;
    int after = int'(record[151:128]);
    int low_cycles = int'(record[15:0]);
    wait_taken(start + after);
    $display("cycle %0d: main reset for %0d cycles after %0d orders, publisher holds %0d", cycle, low_cycles, after,
             publisher_held);
    reset_takes = 0;
    main_reset(low_cycles);
    offer_flush = 1'b1;
    if (reset_takes > 0)
      $display("cycle %0d: %0d orders taken in the first reset cycles", cycle, reset_takes);
  endtask

  task automatic event_mgmt_reset(logic [RECORD_BITS-1:0] record);
    longint start = orders_taken;
    int after = int'(record[151:128]);
    int low_cycles = int'(record[15:0]);
    wait_taken(start + after);
    @(negedge mgmt_clk);
    ctl_we = 1'b0;
    ctl_addr = TREG_SEQUENCE;
    ctl_req = 1'b1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    $display("cycle %0d: management reset for %0d cycles after %0d orders, with a read in progress", cycle, low_cycles,
             after);
    @(negedge mgmt_clk);
    ctl_req = 1'b0;
    repeat (low_cycles) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;

    // the next access starts in the first cycle after the reset
    if (ctl_ack === 1'b0)
      access_now = 1'b1;
    else
      wait_for_ack_low();
  endtask

  task automatic event_reset_access(logic [RECORD_BITS-1:0] record);
    logic [11:0] address = record[139:128];
    logic [31:0] expected = record[31:0];
    int low_cycles = int'(record[79:64]);
    bit done = 1'b0;
    logic [31:0] value;
    drain();
    rst_n = 1'b0;
    mark_reset();
    $display("cycle %0d: main reset for %0d cycles with a read of %03h made during it", cycle, low_cycles, address);
    fork
      begin
        repeat (4) @(posedge mgmt_clk);
        control_access(1'b0, address, 32'h0, value);
        done = 1'b1;
      end
      begin
        repeat (low_cycles) @(negedge clk);
        if (ctl_ack === 1'b1 || done)
          fail("control access completed while the main domain was in reset");
        command_head = command_tail;
        ready_seen_after_reset = 1'b0;
        reset_release_cycle = cycle;
        mark_release();
        rst_n = 1'b1;
      end
    join
    $display("cycle %0d: the read completed %0d cycles after the reset ended", cycle, cycle - reset_release_cycle);
    if (value !== expected)
      fail($sformatf("read of %03h made in reset: expected %08h, got %08h", address, expected, value));
  endtask

  // acknowledge watch: ctl_ack must hold from its rise until ctl_req falls
  bit ack_watch = 1'b0;
  bit ack_hold = 1'b0;
  int ack_rises = 0;
  logic ack_last = 1'b0;

  always @(posedge mgmt_clk) begin
    if (ack_watch) begin
      if (ctl_ack === 1'b1 && ack_last !== 1'b1)
        ack_rises = ack_rises + 1;
      if (ack_hold && ctl_ack !== 1'b1)
        fail($sformatf("ctl_ack is %b while ctl_req is high after the acknowledge", ctl_ack));
    end
    ack_last = ctl_ack;
  end

  task automatic event_ack_reset(logic [RECORD_BITS-1:0] record);
    logic [11:0] address = record[139:128];
    logic [31:0] data = record[31:0];
    logic [11:0] next_address = record[75:64];
    logic [31:0] next_data = record[63:32];
    int edges = int'(record[87:80]);
    int low_cycles = int'(record[111:96]);
    int waited;
    drain();
    repeat (ACK_RESET_IDLE) @(negedge clk);
    @(negedge mgmt_clk);
    if (ctl_ack !== 1'b0)
      fail($sformatf("ctl_ack is %b before the access to %03h", ctl_ack, address));
    ack_rises = 0;
    ack_watch = 1'b1;
    ctl_we = 1'b1;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("control access to %03h not acknowledged", address));
    end while (ctl_ack !== 1'b1);
    ack_hold = 1'b1;
    @(negedge mgmt_clk);
    ctl_we = 1'b1;
    ctl_addr = next_address;
    ctl_wdata = next_data;
    repeat (edges) @(negedge mgmt_clk);
    @(negedge clk);
    $display("cycle %0d: main reset for %0d cycles, %0d mgmt_clk edges after the acknowledge of a write to %03h",
             cycle, low_cycles, edges, address);
    rst_n = 1'b0;
    mark_reset();
    repeat (low_cycles) @(negedge clk);
    command_head = command_tail;
    ready_seen_after_reset = 1'b0;
    reset_release_cycle = cycle;
    mark_release();
    rst_n = 1'b1;
    repeat (40) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    ack_hold = 1'b0;
    ctl_req = 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > 8)
        fail($sformatf("ctl_ack stays high %0d cycles after ctl_req fell", waited));
    end while (ctl_ack !== 1'b0);
    repeat (16) @(posedge mgmt_clk);
    ack_watch = 1'b0;
    if (ack_rises != 1)
      fail($sformatf("ctl_ack rose %0d times for one access across a main reset", ack_rises));
  endtask

  task automatic event_credit_hold(logic [RECORD_BITS-1:0] record);
    int hold_cycles = int'(record[31:0]);
    credit_hold = 1'b1;
    $display("cycle %0d: publisher withholds credits for %0d cycles", cycle, hold_cycles);
    repeat (hold_cycles) @(negedge clk);
    if (publisher_held != BOOK_CREDITS)
      fail($sformatf("publisher holds %0d updates after withholding credits, expected %0d", publisher_held,
                     BOOK_CREDITS));
    credit_hold = 1'b0;
    $display("cycle %0d: publisher returns its credits", cycle);
  endtask

  task automatic event_extra_credit(logic [RECORD_BITS-1:0] record);
    int pulses = record[7:0] == 0 ? 1 : int'(record[7:0]);
    drain();
    repeat (64) @(negedge clk);
    if (publisher_held != 0)
      fail($sformatf("publisher still holds %0d updates", publisher_held));
    extra_credits = pulses;
    repeat (pulses + 4) @(negedge clk);
  endtask

  task automatic event_measure(logic [RECORD_BITS-1:0] record);
    int warmup = int'(record[31:0]);
    int window = int'(record[63:32]);
    string prefix;
    longint orders_start;
    longint reports_start;
    longint updates_start;
    longint refused_start;
    real orders_rate;
    real reports_rate;
    real updates_rate;
    prefix = record[151:128] == 0 ? "cluster" : "cluster_random";
    repeat (warmup) @(negedge clk);
    orders_start = orders_taken;
    reports_start = reports_taken;
    updates_start = updates_taken;
    refused_start = orders_refused;
    repeat (window) @(negedge clk);
    if (command_head == command_tail)
      fail("the workload ran out of orders inside the window");
    orders_rate = real'(orders_taken - orders_start) / window;
    reports_rate = real'(reports_taken - reports_start) / window;
    updates_rate = real'(updates_taken - updates_start) / window;
    $display("FIGURE %s_orders_per_cycle %0.3f", prefix, orders_rate);
    $display("FIGURE %s_reports_per_cycle %0.3f", prefix, reports_rate);

    // the rotation workload must reach the goals of one order and two reports a cycle
    if (record[151:128] == 0 && (orders_taken - orders_start < window || reports_taken - reports_start < 2 * window))
      fail($sformatf("workload below its goals: %0d orders and %0d reports in %0d cycles",
                     orders_taken - orders_start, reports_taken - reports_start, window));
    $display("cycle %0d: window of %0d cycles: %0d orders, %0d reports, %0d updates (%0.3f a cycle), %0d refused",
             cycle, window, orders_taken - orders_start, reports_taken - reports_start, updates_taken - updates_start,
             updates_rate, orders_refused - refused_start);
  endtask

  task automatic set_defaults();
    case (test_name)
      "directed": begin
        max_cycles = 150000;
      end
      "random": begin
        order_percent = 70;
        ready_percent = '{80, 80};
        credit_delay_max = 6;
      end
      "remap": begin
        order_percent = 80;
        ready_percent = '{90, 90};
        credit_delay_max = 4;
      end
      "lanes": begin
        ready_percent = '{35, 60};
        ready_burst = 8;
        credit_delay_max = 3;
      end
      "publisher": begin
        credit_delay_max = 20;
      end
      "reset": begin
        ready_percent = '{70, 70};
        credit_delay_min = 4;
        credit_delay_max = 24;
      end
      "reset_access": begin
        order_percent = 90;
        ready_percent = '{90, 90};
        credit_delay_max = 8;
      end
      "mgmt_reset": begin
        order_percent = 80;
        ready_percent = '{80, 80};
        credit_delay_max = 4;
      end
      default: begin
      end
    endcase
    void'($value$plusargs("order_percent=%d", order_percent));
    void'($value$plusargs("ready0_percent=%d", ready_percent[0]));
    void'($value$plusargs("ready1_percent=%d", ready_percent[1]));
    void'($value$plusargs("ready_burst=%d", ready_burst));
    void'($value$plusargs("credit_delay_min=%d", credit_delay_min));
    void'($value$plusargs("credit_delay_max=%d", credit_delay_max));
    void'($value$plusargs("max_cycles=%d", max_cycles));
  endtask

  initial begin
    int index;
    int stream;
    int core;
    logic [RECORD_BITS-1:0] record;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    set_defaults();
    for (int s = 0; s < STREAMS; s++) begin
      report_head[s] = 0;
      report_tail[s] = 0;
      reports_per_stream[s] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      update_head[c] = 0;
      update_tail[c] = 0;
    end
    lane_waiting = '{1'b0, 1'b0};
    ready_run = '{0, 0};
    reset_table();

    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    case_path = {"tests/cases/cluster_", test_name, ".hex"};
    $readmemh(case_path, records);
    if (records[0][167:160] == REC_END)
      fail($sformatf("no records read from %s", case_path));
    $display("cycle %0d: run %s, seed %0d, clk %0.3f ns, case file %s", cycle, test_name, seed, period_ns, case_path);

    // power-on reset, long enough for the mgmt_clk synchronizers
    repeat (80) @(negedge clk);
    mgmt_rst_n = 1'b1;
    reset_release_cycle = cycle;
    rst_n = 1'b1;

    index = 0;
    forever begin
      record = records[index];
      index++;
      case (record[167:160])
        REC_END: begin
          break;
        end
        REC_COMMAND: begin
          command_queue[command_tail] = record[127:0];
          command_tail++;
        end
        REC_REPORT: begin
          stream = int'(record[159:152]);
          report_queue[stream][report_tail[stream] % QUEUE_DEPTH] = record[127:0];
          report_tail[stream]++;
        end
        REC_UPDATE: begin
          core = int'(record[159:152]);
          update_queue[core][update_tail[core] % QUEUE_DEPTH] = record[95:0];
          update_tail[core]++;
        end
        REC_DRAIN: begin
          drain();
          repeat (int'(record[31:0])) @(negedge clk);
        end
        REC_WRITE: begin
          control_access(1'b1, record[139:128], record[31:0], value);
        end
        REC_READ: begin
          control_check(record[139:128], record[63:32], record[31:0]);
        end
        REC_EVENT: begin
          case (record[159:152])
            EV_MAIN_RESET: event_main_reset(record);
            EV_MGMT_RESET: event_mgmt_reset(record);
            EV_RESET_ACCESS: event_reset_access(record);
            EV_CREDIT_HOLD: event_credit_hold(record);
            EV_EXTRA_CREDIT: event_extra_credit(record);
            EV_MEASURE: event_measure(record);
            EV_ACK_RESET: event_ack_reset(record);
            default: fail($sformatf("unknown event %0d in record %0d", record[159:152], index - 1));
          endcase
        end
        default: begin
          fail($sformatf("unknown record kind %0d at %0d", record[167:160], index - 1));
        end
      endcase
    end

    drain();
    repeat (64) @(negedge clk);
    if (!streams_empty())
      fail($sformatf("expected traffic missing at the end%s", outstanding()));
    $display("cycle %0d: %0d orders, %0d reports, %0d updates in %0d cycles", cycle, orders_taken, reports_taken,
             updates_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

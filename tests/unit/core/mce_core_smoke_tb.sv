module mce_core_smoke_tb;
  logic clk = 0;
  logic rst_n = 0;
  always #1 clk = ~clk;

  logic ord_valid = 0;
  logic [164:0] ord_data = 0;
  logic ord_credit;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic rpt_credit = 0;
  logic upd_valid;
  logic [95:0] upd_data;
  logic upd_credit = 0;
  logic cfg_valid = 0, cfg_we = 0;
  logic [5:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  mce_core dut (.clk, .rst_n, .ord_valid, .ord_data, .ord_credit, .rpt_valid, .rpt_data, .rpt_credit,
    .upd_valid, .upd_data, .upd_credit, .cfg_valid, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_rvalid, .cfg_rdata,
    .scan_en(1'b0), .scan_in(8'd0), .scan_out);

  // model
  typedef struct { int book; int side; int price; int qty; int part; int instr; } order_t;
  order_t orders [int unsigned];
  int unsigned level_q [longint][$];
  int owner [32];
  logic [127:0] exp_rpt [$];
  logic [95:0] exp_upd [$];
  int seqno = 0;
  int errors = 0;
  int nrpt = 0, nupd = 0;

  function automatic longint lkey(int book, int side, int price);
    return longint'(book) * 1000000 + side * 100000 + price;
  endfunction

  function automatic bit best(int book, int side, output int price, output int qty);
    bit found = 0;
    price = 0; qty = 0;
    foreach (level_q[k]) begin
      if (k / 1000000 == book && (k / 100000) % 10 == side && level_q[k].size() > 0) begin
        int p = int'(k % 100000);
        if (!found || (side == 0 ? p > price : p < price)) begin price = p; found = 1; end
      end
    end
    if (found) foreach (level_q[lkey(book, side, price)][i]) qty += orders[level_q[lkey(book, side, price)][i]].qty;
    return found;
  endfunction

  function automatic logic [83:0] top(int book);
    int bp, bq, ap, aq;
    void'(best(book, 0, bp, bq));
    void'(best(book, 1, ap, aq));
    return {bp[15:0], bq[25:0], ap[15:0], aq[25:0]};
  endfunction

  function automatic bit book_empty(int book);
    int p, q;
    return !best(book, 0, p, q) && !best(book, 1, p, q);
  endfunction

  int stat_hist [16];
  function automatic logic [127:0] ack(logic [127:0] c, int status, int qty, int filled, int seq, int reason);
    stat_hist[status]++;
    if (status == 4) stat_hist[reason]++;
    return {3'd1, c[124], c[123:116], c[115:84], 4'(status), 16'(qty), 16'(filled), 32'(seq), c[51:40], 4'(reason)};
  endfunction

  function automatic void remove(int unsigned id);
    longint k = lkey(orders[id].book, orders[id].side, orders[id].price);
    foreach (level_q[k][i]) if (level_q[k][i] == id) begin level_q[k].delete(i); break; end
    if (level_q[k].size() == 0) level_q.delete(k);
    orders.delete(id);
  endfunction

  // trade an aggressor, returns the remainder
  function automatic int match(logic [127:0] c, int book, int side, int price, int qty, ref int filled);
    int rem = qty;
    int op = 1 - side;
    int bp, bq;
    while (rem > 0 && best(book, op, bp, bq) && (side == 0 ? bp <= price : bp >= price)) begin
      int unsigned rid = level_q[lkey(book, op, bp)][0];
      int t = rem < orders[rid].qty ? rem : orders[rid].qty;
      rem -= t;
      filled += t;
      orders[rid].qty -= t;
      exp_rpt.push_back({3'd2, c[124], c[123:116], c[115:84], 32'(rid), 16'(bp), 16'(t), 16'(orders[rid].qty), 4'd0});
      if (orders[rid].qty == 0) remove(rid);
    end
    return rem;
  endfunction

  function automatic int side_levels(int side);
    int n = 0;
    foreach (level_q[k]) if ((k / 100000) % 10 == side && level_q[k].size() > 0) n++;
    return n;
  endfunction

  function automatic void model(logic [127:0] c, int book, int seq);
    int op = c[127:125];
    int side = c[124];
    int instr = c[123:116];
    int unsigned id = c[115:84];
    int price = c[83:68];
    int qty = c[67:52];
    int part = c[51:40];
    logic [83:0] top_before = top(book);
    int filled = 0;
    int rem;
    if (op < 1 || op > 3) begin exp_rpt.push_back(ack(c, 8, 0, 0, seq, 0)); return; end
    if (op != 2 && qty == 0) begin exp_rpt.push_back(ack(c, 15, 0, 0, seq, 0)); return; end
    if (!book_empty(book) && owner[book] != instr) begin exp_rpt.push_back(ack(c, 6, 0, 0, seq, 0)); return; end
    if (op == 1) begin
      if (orders.exists(id)) begin exp_rpt.push_back(ack(c, 10, 0, 0, seq, 0)); return; end
      begin
        int reason = 0;
        int bp, bq;
        if (orders.size() >= 1024) reason = 12;
        else if (!level_q.exists(lkey(book, side, price)) && side_levels(side) >= 256) reason = 13;
        if (reason != 0) begin
          int op2 = 1 - side;
          if (!(best(book, op2, bp, bq) && (side == 0 ? bp <= price : bp >= price))) begin
            exp_rpt.push_back(ack(c, reason, 0, 0, seq, 0));
            return;
          end
          rem = match(c, book, side, price, qty, filled);
          if (rem > 0) exp_rpt.push_back(ack(c, 4, 0, filled, seq, reason));
          else exp_rpt.push_back(ack(c, 1, 0, filled, seq, 0));
          owner[book] = instr;
          if (top(book) != top_before) exp_upd.push_back({8'(instr), top(book), 4'd0});
          return;
        end
      end
      rem = match(c, book, side, price, qty, filled);
      if (rem > 0) begin
        orders[id] = '{book, side, price, rem, part, instr};
        level_q[lkey(book, side, price)].push_back(id);
        exp_rpt.push_back(ack(c, 0, rem, filled, seq, 0));
      end else exp_rpt.push_back(ack(c, 1, 0, filled, seq, 0));
    end else begin
      if (!orders.exists(id)) begin exp_rpt.push_back(ack(c, 14, 0, 0, seq, 0)); return; end
      if (orders[id].book != book) begin exp_rpt.push_back(ack(c, 14, 0, 0, seq, 0)); return; end
      if (op == 2) begin
        int q = orders[id].qty;
        remove(id);
        exp_rpt.push_back(ack(c, 2, q, 0, seq, 0));
      end else begin
        if (orders[id].side != side) begin exp_rpt.push_back(ack(c, 15, 0, 0, seq, 0)); return; end
        if (orders[id].price == price && qty <= orders[id].qty) begin
          orders[id].qty = qty;
          exp_rpt.push_back(ack(c, 3, qty, 0, seq, 0));
        end else begin
          if (!level_q.exists(lkey(book, side, price)) && side_levels(side) >= 256) begin
            exp_rpt.push_back(ack(c, 13, 0, 0, seq, 0));
            return;
          end
          remove(id);
          rem = match(c, book, side, price, qty, filled);
          if (rem > 0) begin
            orders[id] = '{book, side, price, rem, part, instr};
            level_q[lkey(book, side, price)].push_back(id);
            exp_rpt.push_back(ack(c, 3, rem, filled, seq, 0));
          end else exp_rpt.push_back(ack(c, 1, 0, filled, seq, 0));
        end
      end
    end
    owner[book] = instr;
    if (top(book) != top_before) exp_upd.push_back({8'(instr), top(book), 4'd0});
  endfunction

  // checking
  int rpt_owed = 0, upd_owed = 0;
  int slow = 0;
  always @(posedge clk) begin
    rpt_owed += rpt_valid;
    upd_owed += upd_valid;
    rpt_credit <= 0;
    upd_credit <= 0;
    if (rpt_owed > 0 && (slow == 0 || $urandom_range(0, 3) == 0)) begin rpt_credit <= 1; rpt_owed--; end
    if (upd_owed > 0 && (slow == 0 || $urandom_range(0, 3) == 0)) begin upd_credit <= 1; upd_owed--; end
    if (rpt_valid) begin
      nrpt++;
      if (trace) $display("%t report %h", $time, rpt_data);
      if (exp_rpt.size() == 0) begin errors++; $display("unexpected report %h", rpt_data); end
      else begin
        if (exp_rpt[0] !== rpt_data) begin
          errors++;
          if (errors < 20) $display("%t report mismatch\n got %h\n exp %h", $time, rpt_data, exp_rpt[0]);
        end
        void'(exp_rpt.pop_front());
      end
    end
    if (upd_valid) begin
      nupd++;
      if (exp_upd.size() == 0) begin errors++; $display("unexpected update %h", upd_data); end
      else begin
        if (exp_upd[0] !== upd_data) begin
          errors++;
          if (errors < 20) $display("%t update mismatch\n got %h\n exp %h", $time, upd_data, exp_upd[0]);
        end
        void'(exp_upd.pop_front());
      end
    end
  end

  int op_lat [8], op_cnt [8], op_t, op_cur;
  always @(negedge clk) begin
    if (dut.u_ask_tree.req_valid && dut.u_ask_tree.req_ready) begin op_t = 0; op_cur = dut.u_ask_tree.req_op; end
    else op_t++;
    if (dut.u_ask_tree.rsp_valid) begin op_lat[op_cur] += op_t; op_cnt[op_cur]++; end
  end
  int idle_cycles = 0;
  always @(negedge clk) begin
    if (rpt_valid) idle_cycles = 0; else idle_cycles++;
    if (idle_cycles == 3000 && rst_n) begin
      $fatal(1, "SMOKE FAIL: no report for 3000 cycles");
    end
  end
  int credits = 0;
  always @(posedge clk) if (ord_credit) credits++;

  task automatic send(logic [127:0] c, int book);
    @(negedge clk);
    while (credits == 0) @(negedge clk);
    credits--;
    model(c, book, seqno);
    ord_valid = 1;
    ord_data = {32'(seqno), 5'(book), c};
    if (trace) $display("%t send %0d book %0d %h", $time, seqno, book, c);
    seqno++;
    @(negedge clk);
    ord_valid = 0;
  endtask

  function automatic logic [127:0] mk(int op, int side, int instr, int unsigned id, int price, int qty, int part);
    return {3'(op), 1'(side), 8'(instr), 32'(id), 16'(price), 16'(qty), 12'(part), 40'd0};
  endfunction

  int unsigned next_id = 1000;
  int unsigned ids [$];
  int mode;
  int trace;
  int width;
  int count;
  longint t0, t1;

  initial begin
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("count=%d", count)) count = 2000;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("slow=%d", slow)) slow = 0;
    if (!$value$plusargs("width=%d", width)) width = 400;
    foreach (owner[i]) owner[i] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1;
    wait (credits == 8);
    t0 = $time;
    for (int n = 0; n < count; n++) begin
      automatic int book = $urandom_range(0, 31);
      automatic int instr = book + 64;
      automatic int r = $urandom_range(0, 99);
      automatic int side = $urandom_range(0, 1);
      automatic int price = 100 + $urandom_range(0, 6) - 3;
      automatic int qty = $urandom_range(1, 20);
      if (mode == 0) begin
        if (r < 55 || ids.size() == 0) begin
          automatic int unsigned id = (r < 2 && ids.size() > 0) ? ids[0] : next_id;
          if (r == 3) id = {22'd0, 10'(next_id)};
          next_id += 1 + $urandom_range(0, 3000);
          ids.push_back(id);
          send(mk(r == 4 ? 5 : 1, side, r == 5 ? instr + 1 : instr, id, price, r == 6 ? 0 : qty, n), book);
        end else begin
          automatic int k = $urandom_range(0, ids.size() - 1);
          automatic int unsigned id = ids[k];
          automatic int b = book;
          automatic int s = side;
          automatic int q = qty;
          automatic int p = price;
          automatic bit live = orders.exists(id);
          if (live) begin
            b = orders[id].book;
            s = orders[id].side;
            if (r < 85) begin
              q = orders[id].qty - $urandom_range(0, 2);
              p = orders[id].price;
            end
          end
          if (r < 75) begin
            send(mk(2, s, b + 64, id, price, qty, n), b);
            ids.delete(k);
          end else begin
            send(mk(3, r == 99 ? 1 - s : s, b + 64, id, p, q, n), b);
          end
        end
      end else if (mode == 2) begin
        automatic int unsigned id = next_id;
        next_id += 1 + $urandom_range(0, 5000);
        if (r < 90) begin
          // wide prices, many levels on both sides
          if (side == 0) send(mk(1, 0, instr, id, 1000 + $urandom_range(0, width), qty, n), book);
          else send(mk(1, 1, instr, id, 1500 + $urandom_range(0, width), qty, n), book);
          ids.push_back(id);
        end else if (r < 93) begin
          // crossing orders that may be stopped from resting
          send(mk(1, side, instr, id, side == 0 ? 1700 : 1200, 30, n), book);
          ids.push_back(id);
        end else if (ids.size() > 0) begin
          automatic int k = $urandom_range(0, ids.size() - 1);
          automatic int unsigned cid = ids[k];
          automatic int b = book;
          automatic bit live = orders.exists(cid);
          if (live) b = orders[cid].book;
          if (r < 97) begin
            send(mk(2, side, b + 64, cid, 0, 0, n), b);
            ids.delete(k);
          end else if (live) begin
            send(mk(3, orders[cid].side, b + 64, cid, orders[cid].side == 0 ? 1000 + $urandom_range(0, width) : 1500 + $urandom_range(0, width), qty, n), b);
          end
        end
      end else begin
        // throughput mix: new orders, each fills at most part or all of one resting order
        automatic int bp, bq, ap, aq;
        automatic int unsigned id = next_id++;
        automatic bit hb = best(book, 0, bp, bq);
        automatic bit ha = best(book, 1, ap, aq);
        if (r < 40 && ha) begin
          automatic int hq = orders[level_q[lkey(book, 1, ap)][0]].qty;
          send(mk(1, 0, instr, id, ap, $urandom_range(1, hq), n), book);
        end else if (r < 80 && hb) begin
          automatic int hq = orders[level_q[lkey(book, 0, bp)][0]].qty;
          send(mk(1, 1, instr, id, bp, $urandom_range(1, hq), n), book);
        end else begin
          // rest away from the other side, at existing or new levels
          if (side == 0) send(mk(1, 0, instr, id, (ha ? ap : 120) - 1 - $urandom_range(0, 4), qty, n), book);
          else send(mk(1, 1, instr, id, (hb ? bp : 80) + 1 + $urandom_range(0, 4), qty, n), book);
        end
      end
    end
    while (exp_rpt.size() != 0 || exp_upd.size() != 0) begin
      @(posedge clk);
      if ($time - t0 > 200 * count + 10000) begin
        $display("timeout with %0d reports and %0d updates missing", exp_rpt.size(), exp_upd.size());
        errors++;
        break;
      end
    end
    t1 = $time;
    repeat (20) @(posedge clk);
    begin
      logic [31:0] rd [8];
      for (int a = 0; a < 8; a++) begin
        @(negedge clk);
        cfg_valid = 1; cfg_we = 0; cfg_addr = 6'(a);
        @(negedge clk);
        cfg_valid = 0;
        while (!cfg_rvalid) @(negedge clk);
        rd[a] = cfg_rdata;
      end
      $display("cfg status %h commands %0d fills %0d rejects %0d errors %h", rd[1], rd[2], rd[3], rd[4], rd[5]);
      if (rd[1][10:0] != orders.size() || rd[1][19:11] != side_levels(0) || rd[1][28:20] != side_levels(1) || !rd[1][31]) begin
        errors++;
        $display("status register mismatch: orders %0d levels %0d %0d", orders.size(), side_levels(0), side_levels(1));
      end
      if (rd[2] != seqno) begin errors++; $display("command counter mismatch"); end
      if (rd[5] != 0) begin errors++; $display("error register set"); end
    end
    $display("commands %0d reports %0d updates %0d resting %0d errors %0d", seqno, nrpt, nupd, orders.size(), errors);
    foreach (stat_hist[i]) if (stat_hist[i] != 0) $display("status %0d count %0d", i, stat_hist[i]);
    foreach (op_cnt[i]) if (op_cnt[i] != 0) $display("tree op %0d count %0d mean latency %f", i, op_cnt[i], real'(op_lat[i]) / op_cnt[i]);
    $display("cycles per command %f", real'(t1 - t0) / 2.0 / real'(seqno));
    if (errors != 0) $fatal(1, "SMOKE FAIL");
    $display("SMOKE PASS");
    $finish;
  end
endmodule

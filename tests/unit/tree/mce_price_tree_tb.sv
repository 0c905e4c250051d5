module mce_price_tree_tb;

  localparam logic [2:0] OP_FIND = 3'd1;
  localparam logic [2:0] OP_INSERT = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_DELETE_READ = 3'd6;
  localparam logic [2:0] OP_MOVE = 3'd7;
  localparam int OP_TIMEOUT = 400;

  logic        clk;
  logic        rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [2:0]  req_op;
  logic [20:0] req_key;
  logic [7:0]  req_level;
  logic [63:0] req_record;
  logic        rsp_valid;
  logic        rsp_ok;
  logic [20:0] rsp_key;
  logic [7:0]  rsp_level;
  logic [63:0] rsp_record;
  logic [8:0]  level_count;
  logic        hit_next;
  logic        level_write_valid = 1'b0;
  logic        level_write_ready;
  logic [7:0]  level_write_index = 8'd0;
  logic [45:0] level_write_record = 46'd0;

  mce_price_tree dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_key     (req_key),
    .req_level   (req_level),
    .req_record  (req_record),
    .rsp_valid   (rsp_valid),
    .rsp_ok      (rsp_ok),
    .rsp_key     (rsp_key),
    .rsp_level   (rsp_level),
    .rsp_record  (rsp_record),
    .level_count (level_count),
    .hit_next    (hit_next),
    .level_write_valid  (level_write_valid),
    .level_write_ready  (level_write_ready),
    .level_write_index  (level_write_index),
    .level_write_record (level_write_record)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // golden model: key to level, level to key and record
  int          model_level [int];
  int          model_key [int];
  logic [45:0] model_record [int];

  int seed;
  int errors = 0;
  string phase = "requests of release 1.0";
  string first_error = "";
  int accepted = 0;
  int responses = 0;
  longint cycle = 0;
  longint op_total = 0;
  int op_counts [8] = '{default: 0};
  logic [2:0]  last_op = 3'd0;
  logic [20:0] last_key = 21'd0;

  // cycle table, indexed by op, height and node change
  int stat_count [int];
  int stat_min [int];
  int stat_max [int];

  // response of the last request
  logic        got_ok;
  logic [20:0] got_key;
  logic [7:0]  got_level;
  logic [63:0] got_record;
  int          got_cycles;
  logic        got_ready = 1'b0;
  int          got_wait;

  // set to offer the next request in the response cycle of the last one
  bit chain_next = 1'b0;

  // request offered behind the current one from the cycle after its take
  bit          queue_valid = 1'b0;
  logic [2:0]  queue_op;
  logic [20:0] queue_key;
  logic [7:0]  queue_level;
  logic [63:0] queue_record;

  // leaf kept by the last FIND, as the requests leave it
  bit kept_valid = 1'b0;
  int kept_key = 0;

  // nodes the last FIND read, and the level whose record its walk read for a queued MOVE (-1 none)
  int find_walk = 0;
  int held_model = -1;

  // leaf of one key whose rebalance waits (-1 none), and a MOVE not yet checked
  bit forced_rebalance = 1'b0;
  bit mv_due = 1'b0;

  // tree shape from the last check
  int tree_height;
  int tree_nodes;
  int split_events = 0;
  int root_splits = 0;
  int borrow_events = 0;
  int merge_events = 0;
  int collapse_events = 0;
  int rejects = 0;
  int fast_deletes = 0;
  int fast_next = 0;
  int fast_last = 0;
  int fast_root = 0;
  int walk_deletes = 0;
  int walk_next = 0;
  int read_fast = 0;
  int read_walk = 0;
  int read_none = 0;
  int read_next = 0;
  int read_moved = 0;
  int read_wait = 0;
  int read_kinds [5] = '{default: 0};

  // root copy of the unit as the requests leave it, valid only over an internal root
  bit copy_valid = 1'b0;

  // child copies by root slot, and the walks that started from one or loaded one
  bit child_valid [4] = '{default: 1'b0};
  int child_walks [3] = '{default: 0};
  int child_loads [5] = '{default: 0};
  int child_clears [5] = '{default: 0};

  logic [63:0] rng_state;

  always @(posedge clk) cycle <= cycle + 1;

  // request left waiting last cycle
  bit offer_waited = 1'b0;

  always @(posedge clk) offer_waited <= rst_n && req_valid && !req_ready;

  // level allocator model
  int level_mark_model = 0;
  int level_free [$];

  // leaf kept by the last INSERT, -1 none
  int insert_leaf = -1;

  // unit at the last take
  bit       take_waited;
  int       take_kept_leaf;
  int       take_height;
  int       take_nodes;
  logic [8:0] take_count;

  // requests are driven at the falling edge or 2 units after it, so the take is sampled later
  bit hit_before = 1'b0;
  bit rsp_hit_before = 1'b0;

  always @(negedge clk) begin
    #1;
    if (rst_n && rsp_valid) begin
      responses++;
      rsp_hit_before = hit_before;
    end
    hit_before = rst_n && hit_next;
  end

  // posted level writes, offered from the falling edge until taken; the model takes the record as the
  // unit does
  int posted_writes = 0;
  int posted_in_walk = 0;

  bit level_write_taken = 1'b0;

  always @(negedge clk) begin
    #4;
    if (rst_n && level_write_valid && level_write_ready) begin
      model_record[int'(level_write_index)] = level_write_record;
      posted_writes++;
      posted_in_walk += int'(dut.state == dut.S_WALK);
      level_write_taken = 1'b1;
    end
  end

  always @(posedge clk) begin
    #1;
    if (level_write_taken) begin
      level_write_valid = 1'b0;
      level_write_taken = 1'b0;
    end
  end

  always @(negedge clk) begin
    #4;
    if (rst_n && req_valid && req_ready)
      accepted++;
  end

  // rebalance events seen inside the unit
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.state == dut.S_SPLIT_LEFT)
        split_events++;
      if (dut.state == dut.S_INSERT_ROOT)
        root_splits++;
      if (dut.state == dut.S_DELETE_FIX && dut.borrow)
        borrow_events++;
      if (dut.state == dut.S_DELETE_FIX && !dut.borrow)
        merge_events++;
      if (dut.state == dut.S_DELETE_NODE && dut.depth == 3'd0 && !dut.a_leaf && dut.a_count == 3'd1)
        collapse_events++;
    end
  end

  // watchdog
  initial begin
    #200000000;
    $display("FAIL: watchdog expired at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  function automatic logic [63:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int pick(int limit);
    logic [63:0] value;
    value = next_random();
    return int'(value[62:32] % 31'(limit));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("in the %s at cycle %0d: %s", phase, cycle, text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL: mce_price_tree_tb seed %0d, more than 20 errors, the first %s", seed, first_error);
      $fatal(1, "too many errors");
    end
  endfunction

  // one request and its response
  task automatic request(input logic [2:0] op, input logic [20:0] key, input logic [7:0] level, input logic [63:0] record);
    int pulses_before;
    pulses_before = responses;
    held_model = -1;

    if (chain_next)
      chain_next = 1'b0;
    else
      @(negedge clk);
    req_valid = 1'b1;
    req_op = op;
    req_key = key;
    req_level = level;
    req_record = record;
    #1;
    got_wait = 0;
    while (!req_ready) begin
      @(negedge clk);
      got_wait++;
      if (got_wait > OP_TIMEOUT) begin
        $display("FAIL: op %0d not taken after %0d cycles", op, got_wait);
        $fatal(1, "request timeout");
      end
    end
    take_waited = offer_waited;
    take_kept_leaf = insert_leaf;
    insert_leaf = -1;
    take_count = level_count;
    if (op == OP_INSERT) begin
      take_height = current_height();
      take_nodes = tree_size();
    end
    @(negedge clk);
    if (queue_valid) begin
      queue_valid = 1'b0;
      chain_next = 1'b1;
      req_op = queue_op;
      req_key = queue_key;
      req_level = queue_level;
      req_record = queue_record;
    end else begin
      req_valid = 1'b0;
      req_op = 3'd0;
      req_key = 21'h0;
    end
    got_cycles = 1;
    while (!rsp_valid) begin
      @(negedge clk);
      got_cycles++;
      if (got_cycles > OP_TIMEOUT) begin
        $display("FAIL: no response to op %0d after %0d cycles", op, got_cycles);
        $fatal(1, "response timeout");
      end
    end
    got_ok = rsp_ok;
    got_key = rsp_key;
    got_level = rsp_level;
    got_record = rsp_record;

    // req_ready is read one unit later, because at this edge it still follows the request withdrawn in the
    // same time step when the answer comes in the cycle after the take
    #1;
    got_ready = req_ready;
    #1;
    if (responses != pulses_before + 1)
      fail($sformatf("op %0d gave %0d response pulses", op, responses - pulses_before));
    if (rsp_hit_before != (op == OP_FIND && got_ok && got_cycles > 1))
      fail($sformatf("op %0d answered ok %0d with hit_next %0d in the cycle before", op, got_ok, rsp_hit_before));
    op_total++;
    op_counts[op]++;
    last_op = op;
    last_key = key;
    if (op == OP_FIND) begin
      kept_valid = model_level.size() != 0;
      kept_key = int'(key);
    end else if (op != OP_READ && op != OP_WRITE) begin
      kept_valid = 1'b0;
    end
  endtask

  function automatic logic [127:0] keys_word(int index);
    return dut.u_keys.u_macro.mem[index];
  endfunction

  function automatic logic [63:0] links_word(int index);
    return dut.u_links.u_macro.mem[index];
  endfunction

  function automatic logic [63:0] levels_word(int index);
    return dut.u_levels.u_macro.mem[index];
  endfunction

  // structure check from the SRAM contents
  int thin_seen;
  int leaf_order [$];
  bit node_seen [256];
  int leaf_depth;

  function automatic void check_node(int index, int depth, int low, int high, bit is_root);
    logic [127:0] kw;
    logic [63:0] lw;
    int count;
    int key [4];
    int ptr [4];
    kw = keys_word(index);
    lw = links_word(index);
    if (node_seen[index]) begin
      fail($sformatf("node %0d reached twice", index));
      return;
    end
    node_seen[index] = 1'b1;
    tree_nodes++;
    count = int'(kw[86:84]);
    for (int i = 0; i < 4; i++) begin
      key[i] = int'(kw[21*i +: 21]);
      ptr[i] = int'(lw[8*i +: 8]);
    end
    if (depth > 7)
      fail($sformatf("node %0d at depth %0d", index, depth));
    if (kw[87]) begin
      if (count > 4)
        fail($sformatf("leaf %0d holds %0d keys", index, count));
      if (dut.thin[index] != (count < 2 && !is_root))
        fail($sformatf("leaf %0d of %0d keys has thin bit %0d", index, count, dut.thin[index]));
      thin_seen += int'(count < 2 && !is_root);

      // an empty leaf keeps its last key in slot 0, which a rebalance walks with
      if (count == 0 && !is_root && (key[0] < low || key[0] >= high))
        fail($sformatf("empty leaf %0d keeps key %h outside [%h, %h)", index, key[0], low, high));
      if (leaf_depth < 0)
        leaf_depth = depth;
      else if (leaf_depth != depth)
        fail($sformatf("leaf %0d at depth %0d, others at %0d", index, depth, leaf_depth));
      for (int i = 0; i < count; i++) begin
        if (key[i] < low || key[i] >= high)
          fail($sformatf("leaf %0d key %h outside [%h, %h)", index, key[i], low, high));
        if (i > 0 && key[i] <= key[i-1])
          fail($sformatf("leaf %0d keys out of order", index));
        if (int'(levels_word(ptr[i]) >> 46) != index)
          fail($sformatf("level %0d leaf field %0d, held in leaf %0d", ptr[i], int'(levels_word(ptr[i]) >> 46), index));
      end
      leaf_order.push_back(index);
    end else begin
      if (count > 4 || count < 2)
        fail($sformatf("internal node %0d has %0d children", index, count));
      if (count > 4)
        return;
      for (int i = 1; i < count; i++) begin
        if (key[i] <= low || key[i] >= high)
          fail($sformatf("node %0d separator %h outside (%h, %h)", index, key[i], low, high));
        if (i > 1 && key[i] <= key[i-1])
          fail($sformatf("node %0d separators out of order", index));
      end
      for (int i = 0; i < count; i++)
        check_node(ptr[i], depth + 1, (i == 0) ? low : key[i], (i == count - 1) ? high : key[i+1], 1'b0);
    end
  endfunction

  function automatic void check_tree();
    int expected_keys [$];
    int position;
    int free_nodes;
    int free_levels;
    int walk;
    bit level_seen [256];
    leaf_order.delete();
    tree_nodes = 0;
    thin_seen = 0;
    leaf_depth = -1;
    for (int i = 0; i < 256; i++) begin
      node_seen[i] = 1'b0;
      level_seen[i] = 1'b0;
    end
    if (int'(level_count) != model_level.size())
      fail($sformatf("level_count %0d, model %0d", level_count, model_level.size()));
    if (dut.root_valid)
      check_node(int'(dut.root), 0, 0, 32'h200000, 1'b1);
    else if (model_level.size() != 0)
      fail("tree empty but model holds levels");
    tree_height = leaf_depth + 1;
    if (int'(dut.thin_count) != thin_seen || $countones(dut.thin) != thin_seen)
      fail($sformatf("%0d thin leaves, thin count %0d, %0d thin bits", thin_seen, dut.thin_count, $countones(dut.thin)));
    if (int'(dut.nodes_used) != tree_nodes)
      fail($sformatf("%0d nodes in the tree, %0d counted in use", tree_nodes, dut.nodes_used));
    if (dut.root_valid && int'(dut.leaf_depth) != leaf_depth)
      fail($sformatf("leaf depth register %0d, tree %0d", dut.leaf_depth, leaf_depth));

    // leaf chain against the model order
    foreach (model_level[k])
      expected_keys.push_back(k);
    position = 0;
    for (int n = 0; n < leaf_order.size(); n++) begin
      logic [127:0] kw;
      logic [63:0] lw;
      kw = keys_word(leaf_order[n]);
      lw = links_word(leaf_order[n]);
      if (lw[48] != (n < leaf_order.size() - 1) || (lw[48] && int'(lw[39:32]) != leaf_order[n+1]))
        fail($sformatf("leaf %0d next link wrong", leaf_order[n]));
      if ({lw[63:49], lw[47:40]} != 23'd0)
        fail($sformatf("leaf %0d link word %h has bits set above the next-leaf field", leaf_order[n], lw));
      for (int i = 0; i < int'(kw[86:84]); i++) begin
        int key;
        int level;
        key = int'(kw[21*i +: 21]);
        level = int'(lw[8*i +: 8]);
        if (position >= expected_keys.size() || expected_keys[position] != key)
          fail($sformatf("leaf key %h at position %0d not in model order", key, position));
        else if (model_level[key] != level)
          fail($sformatf("key %h on level %0d, model %0d", key, level, model_level[key]));
        if (level_seen[level])
          fail($sformatf("level %0d in two leaves", level));
        level_seen[level] = 1'b1;
        position++;
      end
    end
    if (position != expected_keys.size())
      fail($sformatf("tree holds %0d keys, model %0d", position, expected_keys.size()));

    // node free list
    free_nodes = int'(dut.node_mark) - tree_nodes;
    if (free_nodes < 0)
      fail("more nodes in the tree than allocated");
    walk = int'(dut.node_head);
    for (int i = 0; i < free_nodes; i++) begin
      if (node_seen[walk]) begin
        fail($sformatf("free node %0d also in use", walk));
        break;
      end
      node_seen[walk] = 1'b1;
      walk = int'(links_word(walk) & 64'hff);
    end

    // level free list
    free_levels = int'(dut.level_mark) - model_level.size();
    if (int'(dut.level_mark) != level_mark_model || free_levels != level_free.size())
      fail($sformatf("level mark %0d and %0d free levels, model %0d and %0d", dut.level_mark, free_levels, level_mark_model, level_free.size()));
    walk = int'(dut.level_head);
    for (int i = 0; i < free_levels; i++) begin
      if (level_seen[walk]) begin
        fail($sformatf("free level %0d also in use", walk));
        break;
      end
      if (i < level_free.size() && walk != level_free[i]) begin
        fail($sformatf("free level %0d at place %0d of the level free list, model %0d", walk, i, level_free[i]));
        break;
      end
      level_seen[walk] = 1'b1;
      walk = int'(levels_word(walk) & 64'hff);
    end
  endfunction

  // accepted INSERT, next free level
  function automatic void model_insert(int key, int level, logic [45:0] record);
    int expected;
    expected = (level_mark_model < 256) ? level_mark_model : (level_free.size() != 0) ? level_free[0] : -1;
    if (level != expected)
      fail($sformatf("insert %h took level %0d, the next free level is %0d", key, level, expected));
    if (level_mark_model < 256)
      level_mark_model++;
    else if (level_free.size() != 0)
      void'(level_free.pop_front());
    model_level[key] = level;
    model_key[level] = key;
    model_record[level] = record;
  endfunction

  function automatic void clear_model();
    model_level.delete();
    model_key.delete();
    model_record.delete();
    level_mark_model = 0;
    level_free.delete();
    insert_leaf = -1;
  endfunction

  function automatic void note_cycles(int op, int height, int change, int cycles);
    int index;
    index = op * 10000 + height * 100 + change + 50;
    if (!stat_count.exists(index)) begin
      stat_count[index] = 0;
      stat_min[index] = cycles;
      stat_max[index] = cycles;
    end
    stat_count[index]++;
    if (cycles < stat_min[index])
      stat_min[index] = cycles;
    if (cycles > stat_max[index])
      stat_max[index] = cycles;
  endfunction

  // checked operations
  int checks_every = 1;
  int ops_since_check = 0;

  task automatic maybe_check();
    ops_since_check++;
    if (ops_since_check >= checks_every) begin
      ops_since_check = 0;
      settled_check();
    end
  endtask

  // leaf of a level as stored: entry count, slot of the level, next leaf, root
  int info_count;
  int info_slot;
  bit info_next;
  bit info_root;

  function automatic void leaf_info(int level);
    int leaf;
    logic [127:0] kw;
    logic [63:0] lw;
    leaf = int'(levels_word(level)[53:46]);
    kw = keys_word(leaf);
    lw = links_word(leaf);
    info_count = int'(kw[86:84]);
    info_slot = -1;
    for (int i = 0; i < info_count; i++)
      if (int'(lw[8*i +: 8]) == level)
        info_slot = i;
    info_next = lw[48];
    info_root = dut.root_valid && int'(dut.root) == leaf;
  endfunction

  // root slot that a search for the key takes
  function automatic int root_slot(int key);
    logic [127:0] kw;
    int pos;
    kw = keys_word(int'(dut.root));
    pos = 0;
    for (int i = 1; i < int'(kw[86:84]) && i < 4; i++)
      if (key >= int'(kw[21*i +: 21]))
        pos = i;
    return pos;
  endfunction

  function automatic void clear_children();
    for (int i = 0; i < 4; i++)
      child_valid[i] = 1'b0;
  endfunction

  function automatic void clear_copies();
    copy_valid = 1'b0;
    clear_children();
  endfunction

  // nodes a FIND, an INSERT or a MOVE reads on its walk
  function automatic int walk_for(int key, int height);
    if (!copy_valid || height < 2)
      return height;
    if (height >= 4 && child_valid[root_slot(key)])
      return height - 2;
    return height - 1;
  endfunction

  function automatic int walk_nodes(int key);
    return walk_for(key, tree_height);
  endfunction

  // a walk that read the root's child for the key loads its copy. A write of that child after the walk
  // clears its copy, and a root write or a cleared root copy leaves none valid.
  // Kinds 0 FIND, 1 INSERT, 2 MOVE, 3 DELETE, 4 rebalance
  function automatic void child_update(int key, int height, bit walked, bit root_written, bit child_written, int kind);
    if (root_written) begin
      clear_children();
      return;
    end
    if (walked && height >= 3) begin
      if (height >= 4 && !child_valid[root_slot(key)])
        child_loads[kind]++;
      child_valid[root_slot(key)] = 1'b1;
    end
    if (child_written) begin
      child_clears[kind] += int'(height >= 4 && child_valid[root_slot(key)]);
      child_valid[root_slot(key)] = 1'b0;
    end
  endfunction

  task automatic tree_find(int key);
    int height;
    int walk;
    int expect_cycles;
    bit offered;
    height = tree_height;
    walk = walk_nodes(key);
    child_walks[0] += int'(height >= 4 && walk == height - 2);
    offered = queue_valid && queue_op == OP_MOVE && int'(queue_key) == key;
    request(OP_FIND, 21'(key), 8'd0, 64'd0);
    find_walk = walk;
    expect_cycles = (height == 0) ? 1 : walk + 1 + int'(model_level.exists(key));
    if (got_cycles != expect_cycles)
      fail($sformatf("find %h took %0d cycles at height %0d, not %0d", key, got_cycles, height, expect_cycles));

    // a MOVE of the key offered in walk cycles that read an internal node has its record read, and a hit ends the hold
    if (offered && walk >= 2 && !got_ok)
      held_model = int'(queue_level);
    copy_valid = current_height() >= 2;
    child_update(key, height, height != 0, 1'b0, 1'b0, 0);
    if (model_level.exists(key)) begin
      if (!got_ok)
        fail($sformatf("find %h missed", key));
      else if (int'(got_level) != model_level[key])
        fail($sformatf("find %h level %0d, model %0d", key, got_level, model_level[key]));
      else if (got_record[45:0] != model_record[model_level[key]] || got_record[63:54] != 10'd0)
        fail($sformatf("find %h record %h", key, got_record));
      else if (!(keys_word(int'(got_record[53:46]))[87]))
        fail($sformatf("find %h leaf field %0d is no leaf", key, got_record[53:46]));
      note_cycles(1, height, 0, got_cycles);
    end else begin
      if (got_ok)
        fail($sformatf("find %h hit an absent key", key));
      note_cycles(1, height, 1, got_cycles);
    end
    if (mv_due)
      check_move_result();
  endtask

  // expected count of the last INSERT, and its walk
  int insert_walk;
  int insert_expect;
  int insert_held = 0;
  int insert_early = 0;
  int insert_free_held = 0;

  // bits 57 and 56 of the next INSERT, random when negative
  int insert_bits = -1;

  // last INSERT answered at its take, and its end cycle
  bit insert_answered;
  int insert_end;
  int answered_inserts = 0;
  int answered_splits = 0;

  // work after an answer at the take
  task automatic insert_tail(int key);
    int pulses;
    logic [8:0] count;
    pulses = responses;
    count = level_count;
    insert_end = 1;
    while (dut.state != dut.S_IDLE) begin
      if (req_ready)
        fail($sformatf("insert %h ready %0d cycles after its take, before its work ended", key, insert_end));
      @(negedge clk);
      #2;
      insert_end++;
      if (insert_end > OP_TIMEOUT) begin
        $display("FAIL: insert %h still busy after %0d cycles", key, insert_end);
        $fatal(1, "busy timeout");
      end
    end
    if (responses != pulses)
      fail($sformatf("insert %h answered again as its work ended", key));
    if (level_count != count)
      fail($sformatf("level_count %0d as insert %h ended, %0d at its answer", level_count, key, count));
  endtask

  task automatic tree_insert(int key);
    int height;
    int mark;
    int splits;
    int added;
    int listed;
    bit root_split;
    bit after_find;
    bit parent_walked;
    bit early;
    bit free_held;
    bit full;
    logic [63:0] record;
    bit forced;
    prepare_forced();
    forced = forced_rebalance;
    after_find = (last_op == OP_FIND) && (int'(last_key) == key) && !forced;
    height = tree_height;
    mark = int'(dut.node_mark);
    insert_walk = after_find ? 1 : walk_nodes(key);
    parent_walked = (after_find ? find_walk : insert_walk) >= 2;
    record = next_random();
    if (insert_bits >= 0)
      record[57:56] = 2'(insert_bits);
    insert_bits = -1;
    full = model_level.size() == 256;

    // foreseen splits
    splits = 0;
    root_split = 1'b0;
    if (!full && height != 0 && !forced) begin
      insert_chain(key);
      splits = ic_splits;
      root_split = ic_root;
    end
    request(OP_INSERT, 21'(key), 8'd0, record);
    if (forced && got_wait == 0)
      fail($sformatf("insert %h taken before the rebalance of a thin leaf", key));
    if (level_count != take_count + 9'(got_ok))
      fail($sformatf("level_count %0d at the answer of insert %h (ok %0d), %0d before it", level_count, key, got_ok, take_count));

    // answer at the take, unless offered in the cycle before
    insert_answered = record[57] && !record[56] && take_height != 0 && !full && !after_find && !take_waited;
    insert_end = got_cycles;
    if (insert_answered) begin
      answered_inserts++;
      if (got_cycles != 1 || !got_ok)
        fail($sformatf("insert %h with bit 57 answered ok %0d after %0d cycles, not as it was taken", key, got_ok, got_cycles));
      else
        insert_tail(key);
    end else if (got_ok && got_cycles == 1 && take_height != 0 && !after_find) begin
      fail($sformatf("insert %h (bits 57 and 56 %b, waited %0d, rebalances first %0d) answered as it was taken",
                     key, record[57:56], take_waited, forced));
    end
    if (forced)
      resync_shape();
    if (model_level.size() == 256) begin
      rejects++;
      if (got_ok)
        fail($sformatf("insert %h accepted with 256 levels", key));
    end else if (!got_ok) begin
      fail($sformatf("insert %h refused with %0d levels", key, model_level.size()));
    end else if (model_key.exists(int'(got_level))) begin
      fail($sformatf("insert %h gave level %0d in use", key, got_level));
    end else begin
      model_insert(key, int'(got_level), record[45:0]);
    end

    // kept leaf
    added = tree_size() - take_nodes;
    if (got_ok && take_height != 0 && added == 0)
      insert_leaf = int'(levels_word(int'(got_level))[53:46]);

    // a queued request is taken as the INSERT ends, so the check waits for it
    if (chain_next) begin
      tree_nodes = tree_size();
      tree_height = current_height();
    end else begin
      maybe_check();
    end
    if (!full)
      copy_valid = tree_height >= 2;
    if (forced) begin
      note_cycles(20, height, 0, got_cycles);
      return;
    end
    if (!full && height != 0 && added != splits + int'(root_split))
      fail($sformatf("insert %h added %0d nodes, %0d splits and root split %0d foreseen", key, added, splits, root_split));

    // a node taken from the free list adds a cycle, and a root split adds two nodes for one split.
    // A leaf split whose walk (or the FIND before) read the parent inserts into it without reading it again.
    // That walk also read the node free word at the leaf, so the new leaf node costs no read when the mark
    // is used up, and right after the FIND the left half is written as the INSERT is taken
    if (!full) begin
      child_walks[1] += int'(!after_find && height >= 4 && insert_walk == height - 2);
      child_update(key, height, !after_find, splits >= height - 1, splits == height - 2, 1);
    end
    listed = added - (int'(dut.node_mark) - mark);
    early = splits != 0 && parent_walked;
    free_held = splits != 0 && mark == 256;
    insert_expect = (after_find ? 1 : insert_walk + 2) + 4 * splits - int'(splits != 0 && parent_walked) - int'(early)
                  + listed - int'(free_held);
    insert_held += int'(!full && height != 0 && splits != 0 && parent_walked);
    insert_early += int'(!full && height != 0 && early);
    insert_free_held += int'(!full && height != 0 && free_held);
    answered_splits += int'(insert_answered && splits != 0);
    if (!full && height != 0 && insert_end != insert_expect)
      fail($sformatf("insert %h with %0d splits %s %0d cycles at height %0d, not %0d", key, splits,
                     insert_answered ? "answered at once and busy for" : "took", insert_end, height, insert_expect));
    note_cycles(insert_answered ? 27 : after_find ? 6 : 2, height, added, insert_end);
  endtask

  // delete shape from the SRAMs, with the spec cycle count
  int dc_kind;
  int dc_cycles;
  int dc_extra;
  int dc_freed;
  bit dc_succ;
  bit dc_moved;
  bit dc_parent_end;
  bit dc_collapse;
  bit dc_root_write;
  bit dc_child_write;

  function automatic int node_count(int index);
    return int'(keys_word(index)[86:84]);
  endfunction

  function automatic int node_child(int index, int slot);
    return int'(links_word(index)[8*slot +: 8]);
  endfunction

  // a DELETE never walks: the leaf is written back with any count, and a successor search passes over
  // empty next leaves, one read each (dc_empty of them)
  int dc_empty;

  function automatic void delete_shape(int level);
    int key;
    int next_key;
    int leaf;
    logic [63:0] lw;
    key = model_key[level];
    next_key = key;
    dc_succ = model_level.next(next_key);
    leaf_info(level);
    dc_kind = 0;
    dc_extra = int'(dc_succ);
    dc_freed = int'(info_root && info_count == 1);
    dc_moved = 1'b0;
    dc_parent_end = 1'b0;
    dc_collapse = 1'b0;
    dc_root_write = info_root;
    dc_child_write = 1'b0;
    dc_empty = 0;
    if (info_slot == info_count - 1) begin
      leaf = int'(levels_word(level)[53:46]);
      lw = links_word(leaf);
      while (lw[48] && node_count(int'(lw[39:32])) == 0) begin
        dc_empty++;
        lw = links_word(int'(lw[39:32]));
      end
    end
    if (dc_empty == 0)
      dc_cycles = 4;
    else if (dc_succ)
      dc_cycles = 5 + dc_empty;
    else
      dc_cycles = (dc_empty == 1) ? 5 : 5 + dc_empty;
  endfunction

  task automatic tree_delete(int level);
    tree_delete_op(level, 1'b0);
  endtask

  task automatic tree_delete_read(int level);
    tree_delete_op(level, 1'b1);
  endtask

  int hop_deletes = 0;
  int hot_deletes = 0;
  int empty_passed = 0;
  int hop_moves = 0;
  int hop_move_leaves = 0;

  // deletes from the kept leaf
  bit delete_kept;
  int kept_deletes [2] = '{default: 0};
  int kept_passed = 0;

  task automatic tree_delete_op(int level, bit read);
    int height;
    int nodes;
    int key;
    int leaf;
    int successor;
    bit last_slot;
    int expect_cycles;
    height = tree_height;
    nodes = tree_nodes;
    key = model_key[level];
    delete_shape(level);
    expect_cycles = dc_cycles + (read ? dc_extra : 0);
    leaf_info(level);
    last_slot = info_slot == info_count - 1;
    leaf = int'(levels_word(level)[53:46]);
    request(read ? OP_DELETE_READ : OP_DELETE, 21'd0, 8'(level), 64'd0);

    // kept leaf, 2 cycles less
    delete_kept = take_kept_leaf >= 0 && take_kept_leaf == leaf;
    if (delete_kept) begin
      expect_cycles -= 2;
      kept_deletes[read]++;
      kept_passed += dc_empty;
    end
    if (read) begin
      read_fast++;
      if (!dc_succ)
        read_none++;
      if (dc_succ && last_slot)
        read_next++;
    end
    fast_deletes++;
    if (last_slot && info_next)
      fast_next++;
    if (last_slot && !info_next)
      fast_last++;
    if (info_root)
      fast_root++;
    hop_deletes += int'(dc_empty != 0);
    empty_passed += dc_empty;
    if (got_cycles != expect_cycles)
      fail($sformatf("delete %h (op %0d) from a leaf of %0d keys (root %0d, %0d empty leaves after it, kept %0d) took %0d cycles, not %0d",
                     key, read ? 6 : 3, info_count, info_root, dc_empty, delete_kept, got_cycles, expect_cycles));
    if ($isunknown(got_ok) || (dc_succ && $isunknown({got_key, got_level})))
      fail($sformatf("delete %h (op %0d) response %b %h %h unknown", key, read ? 6 : 3, got_ok, got_key, got_level));
    successor = key;
    if (model_level.next(successor)) begin
      if (!got_ok || int'(got_key) != successor || int'(got_level) != model_level[successor])
        fail($sformatf("delete %h successor %0d %h %0d, model %h %0d", key, got_ok, got_key, got_level, successor, model_level[successor]));
    end else if (got_ok) begin
      fail($sformatf("delete %h gave a successor past the last key", key));
    end
    model_level.delete(key);
    model_key.delete(level);
    model_record.delete(level);
    level_free.push_front(level);
    if (tree_height < 2)
      copy_valid = 1'b0;
    child_update(key, height, 1'b0, dc_root_write, 1'b0, 3);

    // the successor's record as stored when it answered, before any rebalance moves it
    if (read && dc_succ)
      check_successor_record(key, successor);

    // the first empty leaf passed is rebalanced before the next request; its shape is taken from the unit
    if (dc_empty != 0) begin
      if (!dut.hot_valid)
        fail($sformatf("delete %h passed %0d empty leaves and left none to rebalance", key, dc_empty));
      settle();
      resync_shape();
      nodes = tree_nodes + dc_freed;
      hot_deletes++;
    end
    maybe_check();
    if (nodes - tree_nodes != dc_freed)
      fail($sformatf("delete %h freed %0d nodes, not %0d", key, nodes - tree_nodes, dc_freed));
    note_cycles(delete_kept ? (read ? 29 : 28) : (read ? 9 : 7), height, dc_empty, got_cycles);
  endtask

  function automatic void check_successor_record(int key, int successor);
    int level;
    int leaf;
    bit held;
    logic [127:0] kw;
    logic [63:0] lw;
    level = model_level[successor];
    leaf = int'(got_record[53:46]);
    kw = keys_word(leaf);
    lw = links_word(leaf);
    held = 1'b0;
    for (int i = 0; i < int'(kw[86:84]); i++)
      if (int'(lw[8*i +: 8]) == level && int'(kw[21*i +: 21]) == successor)
        held = 1'b1;
    if ($isunknown(got_record) || got_record != levels_word(level))
      fail($sformatf("delete read %h successor record %h, stored %h", key, got_record, levels_word(level)));
    else if (got_record[45:0] != model_record[level] || got_record[63:54] != 10'd0)
      fail($sformatf("delete read %h successor record %h, model %h", key, got_record, model_record[level]));
    else if (!kw[87] || !held)
      fail($sformatf("delete read %h successor leaf field %0d does not hold level %0d", key, leaf, level));
  endfunction

  task automatic random_delete();
    int level;
    level = live_level(pick(model_level.size()));
    if (pick(2) == 0)
      tree_delete(level);
    else
      tree_delete_read(level);
  endtask

  task automatic tree_read(int level);
    logic [63:0] lw;
    request(OP_READ, 21'd0, 8'(level), 64'd0);
    if (!got_ok || got_record[45:0] != model_record[level] || got_record[63:54] != 10'd0)
      fail($sformatf("read level %0d gave %0d %h", level, got_ok, got_record));
    lw = links_word(int'(got_record[53:46]));
    begin
      logic [127:0] kw;
      bit held;
      kw = keys_word(int'(got_record[53:46]));
      held = 1'b0;
      for (int i = 0; i < int'(kw[86:84]); i++)
        if (int'(lw[8*i +: 8]) == level && int'(kw[21*i +: 21]) == model_key[level])
          held = 1'b1;
      if (!kw[87] || !held)
        fail($sformatf("level %0d leaf field %0d does not hold it", level, got_record[53:46]));
    end
    note_cycles(4, 0, 0, got_cycles);
  endtask

  task automatic tree_write(int level);
    tree_write_value(level, next_random());
  endtask

  task automatic tree_write_value(int level, logic [63:0] record);
    request(OP_WRITE, 21'd0, 8'(level), record);
    if (!got_ok)
      fail($sformatf("write level %0d refused", level));
    model_record[level] = record[45:0];
    note_cycles(5, 0, 0, got_cycles);
  endtask

  // key helpers
  function automatic int make_key(int book, int price);
    return (book << 16) | (price & 16'hffff);
  endfunction

  function automatic int fresh_key(int spread);
    int key;
    int book;
    int price;
    do begin
      if (pick(8) == 0) begin
        key = pick(32'h200000);
      end else begin
        book = pick(32);
        price = 16'h8000 + pick(spread);
        key = make_key(book, price);
      end
    end while (model_level.exists(key));
    return key;
  endfunction

  function automatic int live_level(int choice);
    int n;
    n = 0;
    foreach (model_key[l]) begin
      if (n == choice)
        return l;
      n++;
    end
    return -1;
  endfunction

  task automatic delete_all_ordered(bit descending, bit read = 1'b0);
    int key;
    while (model_level.size() != 0) begin
      if (descending)
        void'(model_level.last(key));
      else
        void'(model_level.first(key));
      tree_delete_op(model_level[key], read);
    end
  endtask

  task automatic find_all();
    foreach (model_level[k])
      tree_find(k);
  endtask

  task automatic read_all();
    foreach (model_key[l])
      tree_read(l);
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_copies();
    clear_move_state();
    clear_model();
    check_tree();
  endtask

  // adversarial deletion: every other key in key order, then the rest
  task automatic delete_alternate(int keep_phase);
    int keys [$];
    int n;
    foreach (model_level[k])
      keys.push_back(k);
    n = 0;
    foreach (keys[i]) begin
      if ((i % 2) != keep_phase)
        tree_delete(model_level[keys[i]]);
    end
  endtask

  task automatic delete_one_per_leaf();
    int keys [$];
    foreach (model_level[k])
      keys.push_back(k);
    foreach (keys[i])
      if ((i % 3) == 1)
        tree_delete(model_level[keys[i]]);
  endtask

  task automatic fill_to_full(int spread);
    while (model_level.size() < 256)
      tree_insert(fresh_key(spread));
    tree_insert(fresh_key(spread));
    if (got_ok)
      fail("insert past 256 levels accepted");
    if (level_count != 9'd256)
      fail($sformatf("level_count %0d after fill", level_count));
  endtask

  task automatic random_step(int insert_share);
    int choice;
    int key;
    choice = pick(100);
    if (choice < insert_share) begin
      if (model_level.size() < 256 || pick(4) == 0) begin
        key = fresh_key((pick(2) == 0) ? 64 : 4096);
        if (pick(2) == 0)
          tree_find(key);
        tree_insert(key);
      end else
        random_delete();
    end else if (choice < 58) begin
      if (model_level.size() != 0)
        random_delete();
    end else if (choice < 80) begin
      if (model_level.size() != 0 && pick(3) != 0) begin
        key = model_key[live_level(pick(model_level.size()))];
        tree_find(key);
        if (pick(2) == 0)
          tree_find(key + 1);
      end else begin
        tree_find(fresh_key(64));
      end
    end else if (choice < 90) begin
      if (model_level.size() != 0)
        tree_read(live_level(pick(model_level.size())));
    end else begin
      if (model_level.size() != 0)
        tree_write(live_level(pick(model_level.size())));
    end
  endtask

  task automatic random_run(int count, int insert_share, int move_share = 0);
    for (int n = 0; n < count; n++) begin
      if (move_share != 0 && model_level.size() != 0 && pick(100) < move_share)
        random_move();
      else
        random_step(insert_share);
      if ((n % 500) == 499) begin
        check_tree();
        find_all();
      end
    end
  endtask

  // deletes from a root leaf: successor in the leaf, last key, then the emptied tree
  task automatic root_leaf_deletes();
    int keys [3];
    int before_root;
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_key(2, 500 + i);
      tree_insert(keys[i]);
    end
    before_root = fast_root;
    tree_delete(model_level[keys[1]]);
    if (!got_ok || int'(got_key) != keys[2])
      fail("root leaf delete lost the successor in the leaf");
    tree_delete(model_level[keys[2]]);
    if (got_ok)
      fail("root leaf delete of the last key gave a successor");
    tree_delete(model_level[keys[0]]);
    if (got_ok || dut.root_valid)
      fail("deleting the only key left a tree");
    if (fast_root != before_root + 3)
      fail($sformatf("%0d of 3 root leaf deletes went without a walk", fast_root - before_root));
    $display("directed: root leaf deletes, %0d cycles each", got_cycles);
  endtask

  // a level outside the root leaf by its leaf: entry count (0 for 3 or more), last slot, next leaf (-1 any)
  function automatic int pick_level(int count, bit last, int with_next);
    foreach (model_key[l]) begin
      leaf_info(l);
      if (!info_root && ((count == 0) ? (info_count >= 3) : (info_count == count))
          && ((info_slot == info_count - 1) == last) && (with_next < 0 || int'(info_next) == with_next))
        return l;
    end
    return -1;
  endfunction

  task automatic directed_delete(string name, int level, int expect_empty = 0);
    if (level < 0) begin
      fail($sformatf("no leaf in the tree for the case %s", name));
      return;
    end
    delete_shape(level);
    if (expect_empty >= 0 && dc_empty != expect_empty)
      fail($sformatf("case %s: %0d empty leaves after the key, bench wanted %0d", name, dc_empty, expect_empty));
    tree_delete(level);
    $display("directed: %s, successor %0d, %0d cycles", name, got_ok, got_cycles);
  endtask

  function automatic int largest_level();
    int key;
    void'(model_level.last(key));
    return model_level[key];
  endfunction

  // leaves of every count, a leaf emptied, and successors behind one or two empty leaves and past the end
  task automatic leaf_deletes();
    int key;
    int level;
    int leaf;
    int nodes;
    directed_delete("3 or more keys, inner slot", pick_level(0, 1'b0, -1));
    directed_delete("3 or more keys, last slot, successor in the next leaf", pick_level(0, 1'b1, 1));
    directed_delete("2 keys, first slot, leaf left with one key", pick_level(2, 1'b0, -1));
    directed_delete("2 keys, last slot, successor in the next leaf", pick_level(2, 1'b1, 1));
    nodes = tree_nodes;
    level = pick_level(1, 1'b1, 1);
    if (level < 0) begin
      level = pick_level(2, 1'b0, 1);
      tree_delete(level);
      level = pick_level(1, 1'b1, 1);
    end
    leaf = (level < 0) ? -1 : int'(levels_word(level)[53:46]);
    directed_delete("1 key, leaf left empty, successor in the next leaf", level);
    if (leaf >= 0 && (node_count(leaf) != 0 || tree_nodes != nodes))
      fail($sformatf("emptied leaf %0d holds %0d keys, %0d nodes from %0d", leaf, node_count(leaf), tree_nodes, nodes));

    // the leaf before the emptied one: its last key's successor lies one empty leaf further on
    level = -1;
    foreach (model_key[l]) begin
      leaf_info(l);
      if (level < 0 && info_slot == info_count - 1 && info_next && int'(links_word(int'(levels_word(l)[53:46]))[39:32]) == leaf)
        level = l;
    end
    if (level >= 0) begin
      delete_shape(level);
      directed_delete("last slot, next leaf empty", level, 1);
    end

    // empty the leaf after that one as well, then delete across both
    leaf_info(pick_level(0, 1'b1, 1));
    for (int pass = 0; pass < 2; pass++) begin
      level = -1;
      foreach (model_key[l]) begin
        leaf_info(l);
        if (level < 0 && info_count == 1 && info_next && node_count(int'(links_word(int'(levels_word(l)[53:46]))[39:32])) == 0)
          level = l;
      end
      if (level < 0) begin
        level = pick_level(1, 1'b1, 1);
        if (level >= 0)
          tree_delete(level);
      end else begin
        delete_shape(level);
        directed_delete("1 key, next leaf empty, leaf emptied", level, -1);
      end
    end
    leaf_info(largest_level());
    void'(model_level.last(key));
    while (info_count < 3) begin
      key++;
      tree_insert(key);
      leaf_info(largest_level());
    end
    leaf_info(largest_level());
    while (info_count > 1) begin
      directed_delete("last key of the last leaf", largest_level());
      leaf_info(largest_level());
    end
    directed_delete("last key of the last leaf, leaf emptied", largest_level());
    if (got_ok)
      fail("delete of the largest key gave a successor");
    directed_delete("last key of the tree, one empty leaf after it", largest_level(), -1);
    if (got_ok)
      fail("delete of the largest key gave a successor past an empty leaf");
    check_tree();
    $display("directed: %0d deletes passed %0d empty leaves so far", hop_deletes, empty_passed);
    if (hop_deletes == 0)
      fail("no delete passed an empty leaf");
  endtask

  // a level whose delete has the given shape, -1 for any
  function automatic int find_shape(int kind, int last, int succ, int moved, int parent_end, int collapse);
    foreach (model_key[l]) begin
      delete_shape(l);
      if (((kind < 0) ? (dc_empty != 0) : (dc_empty == kind))
          && (last < 0 || int'(info_slot == info_count - 1) == last) && (succ < 0 || int'(dc_succ) == succ)
          && (moved < 0 || int'(dc_moved) == moved) && (parent_end < 0 || int'(dc_parent_end) == parent_end)
          && (collapse < 0 || int'(dc_collapse) == collapse) && !info_root)
        return l;
    end
    return -1;
  endfunction

  // a DELETE_READ of the given shape, the tree reshaped until it has one
  task automatic read_case(string name, int kind, int last, int succ, int moved, int parent_end, int collapse);
    int level;
    int tries;
    int expect_cycles;
    level = find_shape(kind, last, succ, moved, parent_end, collapse);
    tries = 0;
    while (level < 0 && tries < 400) begin
      if (model_level.size() < 24 || (model_level.size() < 160 && pick(2) == 0))
        tree_insert(fresh_key(64));
      else
        tree_delete(live_level(pick(model_level.size())));
      level = find_shape(kind, last, succ, moved, parent_end, collapse);
      tries++;
    end
    if (level < 0) begin
      fail($sformatf("no level in the tree for the delete read case %s", name));
      return;
    end
    delete_shape(level);
    expect_cycles = dc_cycles + dc_extra;
    tree_delete_read(level);
    $display("directed read: %s, successor %0d, %0d cycles (spec %0d), %0d reshaping requests", name, got_ok, got_cycles, expect_cycles, tries);
  endtask

  // the same delete as DELETE and as DELETE_READ on rebuilt trees
  int pair_keys [$];

  task automatic build_pair_tree(int variant);
    reset_unit();
    for (int i = 0; i < 60; i++)
      tree_insert(make_key(9, (i * 37 + variant * 101) % 4096));
    pair_keys.delete();
    foreach (model_level[k])
      pair_keys.push_back(k);
    foreach (pair_keys[i])
      if (((i % 3) == variant % 3) != (variant >= 12))
        tree_delete(model_level[pair_keys[i]]);
  endtask

  task automatic pair_case(string name, int kind, int last, int succ, int parent_end);
    int level;
    int key;
    int variant;
    logic ok;
    logic [20:0] rkey;
    logic [7:0] rlevel;
    int cycles;
    level = -1;
    variant = 0;
    while (level < 0 && variant < 24) begin
      build_pair_tree(variant);
      level = find_shape(kind, last, succ, -1, parent_end, -1);
      variant++;
    end
    if (level < 0) begin
      fail($sformatf("no pair tree for the case %s", name));
      return;
    end
    key = model_key[level];
    tree_delete(level);
    ok = got_ok;
    rkey = got_key;
    rlevel = got_level;
    cycles = got_cycles;
    build_pair_tree(variant - 1);
    if (!model_level.exists(key) || model_level[key] != level) begin
      fail($sformatf("pair case %s: rebuilt tree differs", name));
      return;
    end
    delete_shape(level);
    tree_delete_read(level);
    if (got_ok != ok || got_key != rkey || got_level != rlevel)
      fail($sformatf("pair case %s: delete read gave %0d %h %0d, delete %0d %h %0d", name, got_ok, got_key, got_level, ok, rkey, rlevel));
    if (got_cycles != cycles + dc_extra)
      fail($sformatf("pair case %s: delete read took %0d cycles, delete %0d", name, got_cycles, cycles));
    $display("directed pair: %s, delete %0d cycles, delete read %0d cycles", name, cycles, got_cycles);
  endtask

  task automatic delete_read_cases();
    int keys [5];
    // root leaf, a FIND first so that no delete uses the kept leaf
    reset_unit();
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_key(4, 700 + i);
      tree_insert(keys[i]);
    end
    tree_find(keys[0]);
    tree_delete_read(model_level[keys[1]]);
    if (!got_ok || int'(got_key) != keys[2] || got_cycles != 5)
      fail("root leaf delete read: successor in the leaf");
    tree_delete_read(model_level[keys[2]]);
    if (got_ok || got_cycles != 4)
      fail("root leaf delete read: last key");
    tree_delete_read(model_level[keys[0]]);
    if (got_ok || got_cycles != 4 || dut.root_valid)
      fail("root leaf delete read: only key");
    $display("directed read: root leaf, successor in the leaf, last key, only key");

    // taller tree, thinned so that some leaves are empty; the kind is the number of empty leaves passed
    for (int i = 0; i < 120; i++)
      tree_insert(fresh_key(64));
    for (int i = 0; i < 50; i++)
      tree_delete(live_level(pick(model_level.size())));
    read_case("inner slot", 0, 0, 1, 0, -1, -1);
    read_case("last slot, successor in the next leaf", 0, 1, 1, 0, -1, -1);
    read_case("last key of the tree", 0, 1, 0, 0, -1, -1);
    read_case("last slot, one empty leaf passed", 1, 1, 1, -1, -1, -1);
    read_case("last slot, two empty leaves passed", 2, 1, 1, -1, -1, -1);
    // the last leaf emptied, then the last key of the leaf before it
    begin
      int key;
      void'(model_level.last(key));
      leaf_info(model_level[key]);
      while (info_count > 0 && model_level.size() > 8) begin
        tree_delete(model_level[key]);
        void'(model_level.last(key));
        leaf_info(model_level[key]);
        if (info_next)
          break;
      end
      read_case("last key of the tree, empty leaves after it", -1, 1, 0, -1, -1, -1);
    end
    check_tree();
    find_all();
    read_all();

    // pairs
    pair_case("successor in the next leaf", 0, 1, 1, -1);
    pair_case("one empty leaf passed", 1, 1, 1, -1);
    pair_case("no successor", 0, 1, 0, -1);

    // full sweeps, ascending then descending
    reset_unit();
    fill_to_full(4096);
    delete_all_ordered(1'b0, 1'b1);
    for (int i = 0; i < 256; i++)
      tree_insert(make_key(i % 32, 3 * i));
    delete_all_ordered(1'b1, 1'b1);
    $display("directed read: %0d delete reads, %0d waits for a leaf field write", op_counts[6], read_wait);
  endtask

  int random_ops;
  int before_ops;
  int before_height;
  int ops_before;
  int reset_wait;
  int reset_key;

  // tree views from the SRAMs for the MOVE checks
  int walk_path [$];
  int walk_slots [$];

  // nodes from the root to the leaf that a search for the key reaches
  function automatic int walk_to(int key);
    int node;
    int pos;
    logic [127:0] kw;
    walk_path.delete();
    walk_slots.delete();
    node = int'(dut.root);
    kw = keys_word(node);
    while (!kw[87] && walk_path.size() < 8) begin
      pos = 0;
      for (int i = 1; i < int'(kw[86:84]); i++)
        if (key >= int'(kw[21*i +: 21]))
          pos = i;
      walk_path.push_back(node);
      walk_slots.push_back(pos);
      node = node_child(node, pos);
      kw = keys_word(node);
    end
    walk_path.push_back(node);
    return node;
  endfunction

  function automatic int parent_of(int key);
    void'(walk_to(key));
    return (walk_path.size() >= 2) ? walk_path[walk_path.size() - 2] : -1;
  endfunction

  function automatic int current_height();
    int node;
    int height;
    if (!dut.root_valid)
      return 0;
    node = int'(dut.root);
    height = 1;
    while (!keys_word(node)[87] && height < 9) begin
      node = node_child(node, 0);
      height++;
    end
    return height;
  endfunction

  function automatic bit leaf_holds(int leaf, int level, int key);
    logic [127:0] kw;
    logic [63:0] lw;
    kw = keys_word(leaf);
    lw = links_word(leaf);
    if (!kw[87])
      return 1'b0;
    for (int i = 0; i < int'(kw[86:84]); i++)
      if (int'(lw[8*i +: 8]) == level && int'(kw[21*i +: 21]) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // nodes in use and leaves of one key below the root
  int scan_nodes;
  int scan_singles;
  int scan_single_leaf;

  function automatic void scan_node(int index, int depth);
    logic [127:0] kw;
    int count;
    if (depth > 8)
      return;
    kw = keys_word(index);
    count = int'(kw[86:84]);
    scan_nodes++;
    if (kw[87]) begin
      if (depth > 0 && count < 2) begin
        scan_singles++;
        scan_single_leaf = index;
      end
    end else begin
      for (int i = 0; i < count && i < 4; i++)
        scan_node(node_child(index, i), depth + 1);
    end
  endfunction

  function automatic void scan_tree();
    scan_nodes = 0;
    scan_singles = 0;
    scan_single_leaf = -1;
    if (dut.root_valid)
      scan_node(int'(dut.root), 0);
  endfunction

  function automatic int tree_size();
    scan_tree();
    return scan_nodes;
  endfunction

  // splits that adding the key to its leaf makes, and whether they reach the root
  int ic_splits;
  bit ic_root;

  function automatic void insert_chain(int key);
    void'(walk_to(key));
    ic_splits = 0;
    for (int d = walk_path.size() - 1; d >= 0; d--) begin
      if (node_count(walk_path[d]) != 4)
        break;
      ic_splits++;
    end
    ic_root = ic_splits == walk_path.size();
  endfunction

  // the DELETE rebalance of a leaf of one key: nodes freed and root collapse
  int rs_freed;
  bit rs_collapse;
  bit rs_root_write;
  bit rs_child_write;

  function automatic void rebalance_shape(int key);
    int depth;
    int count;
    int pos;
    int sibling;
    void'(walk_to(key));
    rs_freed = 0;
    rs_collapse = 1'b0;
    depth = walk_path.size() - 2;
    rs_root_write = depth == 0;
    rs_child_write = depth == 1;
    if (depth < 0)
      return;
    pos = walk_slots[depth];
    sibling = node_child(walk_path[depth], (pos != 0) ? pos - 1 : 1);
    if (node_count(sibling) >= 3)
      return;
    rs_freed = 1;
    count = node_count(walk_path[depth]) - 1;
    while (depth != 0 && count < 2) begin
      pos = walk_slots[depth - 1];
      sibling = node_child(walk_path[depth - 1], (pos != 0) ? pos - 1 : 1);
      if (node_count(sibling) >= 3) begin
        rs_root_write = depth == 1;
        rs_child_write = depth == 2;
        return;
      end
      rs_freed++;
      depth--;
      count = node_count(walk_path[depth]) - 1;
    end
    rs_collapse = depth == 0 && count == 1;
    rs_freed += int'(rs_collapse);
    rs_root_write = depth == 0;
    rs_child_write = depth == 1;
  endfunction

  int forced_count = 0;
  int idle_rebalances = 0;

  function automatic int scan_thin_count();
    scan_tree();
    return scan_singles;
  endfunction

  // a request that can add nodes waits for rebalances of thin leaves while the free nodes do not cover
  // a split up to a new root; the bench then follows the shape from the SRAMs afterwards
  function automatic void prepare_forced();
    scan_tree();
    forced_rebalance = scan_singles != 0 && scan_nodes + int'(dut.leaf_depth) + 2 > 256;
    forced_count += int'(forced_rebalance);
  endfunction

  // the shape, the root copy and the child copies as the unit left them after rebalances the bench did not follow
  function automatic void resync_shape();
    scan_tree();
    tree_nodes = scan_nodes;
    tree_height = current_height();
    copy_valid = dut.root_copy_valid;
    for (int c = 0; c < 4; c++)
      child_valid[c] = dut.child_copy_valid[c];
    kept_valid = kept_valid && dut.kept_valid;
  endfunction

  // last MOVE, checked once its leaf writes are done
  int           mv_level;
  int           mv_key;
  bit           mv_accept;
  bit           mv_exact;
  int           mv_single;      // old leaf of a move to another leaf, -2 not followed
  int           mv_thin_check = -2;
  int           mv_nodes;
  int           mv_added;
  int           mv_target;
  bit           mv_split;
  bit           mv_answer_moved;
  bit           mv_snapshot;
  int           mv_walk_key;
  bit           mv_walked;
  int           mv_height;
  bit           mv_other_leaf;
  bit           mv_children_due = 1'b0;
  logic [63:0]  mv_record;
  logic [63:0]  mv_stored;
  logic [63:0]  mv_answer;
  logic [127:0] snap_keys [256];
  logic [63:0]  snap_links [256];
  logic [63:0]  snap_levels [256];

  function automatic void check_move_result();
    logic [63:0] stored;
    int grown;
    int splits;
    mv_due = 1'b0;
    scan_tree();
    if (mv_children_due) begin
      mv_children_due = 1'b0;
      grown = int'(current_height() > mv_height);
      splits = scan_nodes - mv_nodes - grown;
      child_update(mv_walk_key, mv_height, mv_walked, mv_other_leaf && splits >= mv_height - 1,
                   mv_other_leaf && splits == mv_height - 2, 2);
    end
    if (mv_exact && scan_nodes != mv_nodes + mv_added)
      fail($sformatf("move of level %0d to %h left %0d nodes, not %0d", mv_level, mv_key, scan_nodes, mv_nodes + mv_added));
    mv_thin_check = mv_single;
    stored = levels_word(mv_level);
    if (!mv_accept) begin
      if (stored !== mv_stored)
        fail($sformatf("refused move of level %0d rewrote its record %h, was %h", mv_level, stored, mv_stored));
      if (mv_snapshot)
        for (int i = 0; i < 256; i++)
          if (keys_word(i) !== snap_keys[i] || links_word(i) !== snap_links[i] || levels_word(i) !== snap_levels[i]) begin
            fail($sformatf("refused move of level %0d changed word %0d", mv_level, i));
            break;
          end
      return;
    end
    if (stored[45:0] !== mv_record[45:0] || stored[63:54] !== 10'd0)
      fail($sformatf("move of level %0d stored record %h, request %h", mv_level, stored, mv_record));
    else if (!leaf_holds(int'(stored[53:46]), mv_level, mv_key))
      fail($sformatf("move of level %0d to %h: leaf field %0d does not hold it", mv_level, mv_key, stored[53:46]));

    // the answer may name the leaf before a split moved the level
    if (mv_answer_moved && (mv_answer[45:0] !== stored[45:0] || mv_answer[63:54] !== 10'd0
        || (mv_answer[53:46] !== stored[53:46] && !(mv_split && int'(mv_answer[53:46]) == mv_target))))
      fail($sformatf("move of level %0d answered record %h, stored %h", mv_level, mv_answer, stored));
  endfunction

  // keep req_valid low until req_ready has been high 4 cycles in a row; thin leaves stay, because a
  // rebalance starts only after 15 idle cycles
  int settle_tail;
  int settle_busy;
  bit settle_ran;

  task automatic settle();
    int high;
    bit seen;
    high = 0;
    seen = 1'b0;
    settle_tail = 0;
    settle_busy = 0;
    settle_ran = 1'b0;
    while (high < 4) begin
      if (!req_ready) begin
        high = 0;
        if (seen)
          settle_busy++;
        else
          settle_tail++;
        if (settle_tail + settle_busy > OP_TIMEOUT) begin
          $display("FAIL: unit busy for %0d cycles without a request", settle_tail + settle_busy);
          $fatal(1, "busy timeout");
        end
      end else begin
        if (!seen) begin
          seen = 1'b1;
          if (mv_due)
            check_move_result();
        end
        high++;
      end
      @(negedge clk);
    end

    // the thin flag of a written leaf is set a cycle after its write
    if (mv_thin_check >= 0 && dut.thin[mv_thin_check] != (node_count(mv_thin_check) < 2))
      fail($sformatf("move of level %0d to %h left leaf %0d of %0d keys with thin bit %0d", mv_level, mv_key, mv_thin_check,
                     node_count(mv_thin_check), dut.thin[mv_thin_check]));
    mv_thin_check = -2;
  endtask

  // idle until every thin leaf is rebalanced, one after each 15 idle cycles
  int drained_leaves = 0;

  task automatic drain_thin();
    int cycles;
    int thin_start;
    settle();
    thin_start = int'(dut.thin_count);
    cycles = 0;
    while (dut.thin_count != 0 || !req_ready || dut.state != dut.S_IDLE) begin
      @(negedge clk);
      cycles++;
      if (cycles > 64 * (thin_start + 2)) begin
        fail($sformatf("%0d thin leaves left after %0d idle cycles", dut.thin_count, cycles));
        break;
      end
    end
    drained_leaves += thin_start;
    resync_shape();
    check_tree();
    if (scan_singles != 0)
      fail($sformatf("%0d thin leaves after the idle rebalances", scan_singles));
  endtask

  task automatic settled_check();
    settle();
    check_tree();
  endtask

  function automatic void clear_move_state();
    kept_valid = 1'b0;
    held_model = -1;
    mv_due = 1'b0;
    mv_thin_check = -2;
    mv_children_due = 1'b0;
    queue_valid = 1'b0;
    chain_next = 1'b0;
  endfunction

  // a rebalance starts only on a thin leaf, after 15 idle cycles without a request, or with an INSERT or a
  // MOVE offered while the free nodes do not cover a split up to a new root; such a request is not taken
  // while thin leaves remain
  int idle_seen = 0;
  int idle_starts = 0;
  int hot_starts = 0;
  int forced_starts = 0;

  always @(negedge clk) begin
    #4;
    if (!rst_n) begin
      idle_seen = 0;
    end else begin
      if (dut.state == dut.S_IDLE && !req_valid)
        idle_seen = (idle_seen < 1000) ? idle_seen + 1 : idle_seen;
      else if (dut.state != dut.S_IDLE || req_valid)
        idle_seen = 0;
      if (dut.state == dut.S_IDLE && dut.rebalance_go)
        insert_leaf = -1;
      if (dut.state == dut.S_IDLE && dut.rebalance_go && dut.hot_go) begin
        hot_starts++;
        if (keys_word(int'(dut.hot_leaf))[86:84] != 3'd0 || !keys_word(int'(dut.hot_leaf))[87])
          fail($sformatf("rebalance of passed leaf %0d, which is not an empty leaf", dut.hot_leaf));
      end else if (dut.state == dut.S_IDLE && dut.rebalance_go) begin
        scan_tree();
        if (scan_singles == 0 || !dut.thin[dut.thin_pick] || keys_word(int'(dut.thin_pick))[86:84] > 3'd1)
          fail($sformatf("rebalance of leaf %0d, which is not thin", dut.thin_pick));
        if (!req_valid) begin
          idle_starts++;
          if (idle_seen < 16)
            fail($sformatf("rebalance started after %0d idle cycles", idle_seen - 1));
        end else begin
          forced_starts++;
          if (!(req_op == OP_INSERT || req_op == OP_MOVE) || scan_nodes + int'(dut.leaf_depth) + 2 <= 256)
            fail($sformatf("rebalance started with op %0d offered and %0d nodes in use", req_op, scan_nodes));
        end
      end
      if (req_valid && req_ready && req_op == OP_INSERT) begin
        scan_tree();
        if (scan_singles != 0 && scan_nodes + int'(dut.leaf_depth) + 2 > 256)
          fail($sformatf("insert taken with %0d thin leaves and %0d nodes in use", scan_singles, scan_nodes));
      end
    end
  end

  function automatic bit is_best(int key);
    int lower;
    lower = key;
    return !model_level.prev(lower) || (lower >> 16) != (key >> 16);
  endfunction

  // move counts by case: within a leaf, to another leaf, best answered with the successor, refused
  int move_kinds [4] = '{default: 0};
  int move_walks = 0;
  int move_splits = 0;
  int move_deferred = 0;
  int move_exempt = 0;
  int move_present = 0;
  int move_queued = 0;
  int move_next_leaf = 0;
  int move_loose = 0;
  int move_alone = 0;
  int move_short = 0;
  int move_short_next = 0;
  int move_short_first = 0;

  // expected count and path of the last MOVE, and its cycles for passing empty leaves
  int mv_cycles;
  int mv_hops;
  bit mv_short;
  bit mv_held;
  int move_held = 0;

  task automatic tree_move(int level, int key, int slot, bit hold = 1'b0, bit queued = 1'b0, bit alone = 1'b0);
    int old_key;
    int successor;
    int old_leaf;
    int target_count;
    int answer_key;
    int extra;
    int height;
    int walk;
    int kind;
    int waiting;
    bit has_successor;
    bit present;
    bit best;
    bit same_leaf;
    bit kept_match;
    bit exempt;
    bit rebalance_first;
    bit same_parent;
    bit defer;
    bit root_split;
    bit shape_known;
    bit walked;
    bit short_path;
    bit held;
    logic [63:0] record;
    logic [63:0] value;
    logic [63:0] successor_record;
    string name;

    old_key = model_key[level];
    present = model_level.exists(key);
    if (alone && !holds_alone(level, slot))
      fail($sformatf("bench error: bit 55 set for level %0d, whose record %h does not hold slot %0d alone", level, model_record[level], slot));
    mv_level = level;
    mv_key = key;
    mv_stored = levels_word(level);
    mv_accept = !present && model_record[level][9:0] == 10'(slot) && model_record[level][19:10] == 10'(slot);
    old_leaf = int'(mv_stored[53:46]);
    mv_target = walk_to(key);
    target_count = node_count(mv_target);
    same_leaf = mv_target == old_leaf;
    kept_match = queued || (kept_valid && kept_key == key);

    // rebalances of thin leaves run first when the MOVE can add nodes and the free nodes are short
    exempt = kept_match && same_leaf;
    rebalance_first = 1'b0;
    if (!exempt) begin
      prepare_forced();
      rebalance_first = forced_rebalance;
    end
    waiting = rebalance_first ? scan_single_leaf : -1;
    same_parent = rebalance_first;
    leaf_info(level);
    defer = mv_accept && !same_leaf && info_count <= 2 && !info_root;
    mv_added = 0;
    mv_split = 1'b0;
    root_split = 1'b0;
    if (mv_accept && !same_leaf) begin
      insert_chain(key);
      mv_added = ic_splits + int'(ic_root);
      mv_split = ic_splits != 0;
      root_split = ic_root;
    end
    mv_exact = !(rebalance_first && mv_accept && (same_parent || (!same_leaf && target_count == 4)));
    shape_known = mv_exact;
    mv_single = (mv_accept && !same_leaf && !rebalance_first) ? old_leaf : -2;

    best = is_best(old_key);
    successor = old_key;
    has_successor = model_level.next(successor);
    answer_key = (mv_accept && best && has_successor && successor < key) ? successor : key;
    // a best level moved to another leaf is answered after the old leaf and
    // any split are written (8 cycles without a split; a split's count
    // depends on the free list, so it is only recorded)
    extra = 0;
    mv_hops = 0;
    if (mv_accept && best && !same_leaf) begin
      int empties;
      int next_leaf;
      logic [63:0] chain;

      // empty leaves after the old one are passed over, 2 cycles each, or 1 for the last of the tree
      extra = 6;
      empties = 0;
      if (info_slot == info_count - 1) begin
        chain = links_word(old_leaf);
        while (chain[48] && node_count(int'(chain[39:32])) == 0 && int'(chain[39:32]) != mv_target) begin
          empties++;
          next_leaf = int'(chain[39:32]);
          chain = links_word(next_leaf);
        end
        if (empties != 0)
          mv_hops = has_successor ? 2 * empties : 2 * empties - 1;
        hop_moves += int'(empties != 0);
        hop_move_leaves += empties;
        extra += mv_hops;
      end
      if (mv_split)
        mv_exact = 1'b0;
    end else if (answer_key != key) begin
      extra = 2;
    end

    value = next_random();
    record = {8'd0, alone, best, value[53:20], 10'(slot), 10'(slot)};
    mv_record = record;
    mv_snapshot = !mv_accept && !rebalance_first;
    if (mv_snapshot)
      for (int i = 0; i < 256; i++) begin
        snap_keys[i] = keys_word(i);
        snap_links[i] = links_word(i);
        snap_levels[i] = levels_word(i);
      end
    if (!rebalance_first) begin
      scan_tree();
      mv_nodes = scan_nodes;
    end

    // the MOVE offered behind its FIND, before the FIND answers
    if (queued) begin
      queue_valid = 1'b1;
      queue_op = OP_MOVE;
      queue_key = 21'(key);
      queue_level = 8'(level);
      queue_record = record;
      tree_find(key);
      move_queued++;
    end
    height = current_height();
    walked = !(kept_valid && kept_key == key);
    walk = walked ? walk_for(key, height) : 0;
    child_walks[2] += int'(walked && height >= 4 && walk == height - 2);

    // bit 55 reads the successor's record at the take, so its answer needs no extra cycles
    short_path = alone && best && !walked && same_leaf && !present;
    if (short_path)
      extra = 0;
    mv_short = short_path;

    // a record read during the FIND's walk lets the take cycle be the check cycle, and so does
    // the short path when the next slot is not the new best, as its check needs no record
    held = !walked && !short_path && held_model == level;
    mv_held = held;
    mv_cycles = 2 + extra + walk - int'(held || (short_path && answer_key == key));

    request(OP_MOVE, 21'(key), 8'(level), record);
    name = !mv_accept ? (present ? "new key present" : "order not alone") : same_leaf ? "same leaf" : "another leaf";
    if (alone)
      name = {name, short_path ? ", order known alone" : ", bit 55 without effect"};
    if (held)
      name = {name, ", record held"};
    if (rebalance_first && got_wait == 0)
      fail($sformatf("move of level %0d to %h taken before the rebalance of thin leaf %0d", level, key, waiting));
    if (rebalance_first)
      resync_shape();
    if ($isunknown(got_ok) || got_ok != mv_accept)
      fail($sformatf("move of level %0d from %h to %h (%s) answered ok %b in %0d cycles, expected %0d in %0d", level, old_key, key, name, got_ok, got_cycles, mv_accept, mv_cycles));
    else if (mv_exact && got_cycles != mv_cycles)
      fail($sformatf("move of level %0d from %h to %h (%s, best %0d, walk %0d) took %0d cycles at height %0d, not %0d", level, old_key, key, name, best, walk, got_cycles, height, mv_cycles));
    if (mv_accept && same_leaf && mv_exact && extra == 0 && !got_ready)
      fail($sformatf("move of level %0d within leaf %0d left the unit busy in its answer cycle", level, old_leaf));
    if (!mv_accept && got_record !== mv_stored)
      fail($sformatf("refused move of level %0d answered record %h, stored %h", level, got_record, mv_stored));
    mv_answer_moved = 1'b0;
    if (mv_accept) begin
      if ($isunknown({got_key, got_level}) || int'(got_key) != answer_key || int'(got_level) != model_level[answer_key == key ? old_key : answer_key])
        fail($sformatf("move of level %0d (%s, best %0d) to %h answered %h level %0d, not %h", level, name, best, key, got_key, got_level, answer_key));
      else if (answer_key != key) begin
        successor_record = levels_word(model_level[successor]);
        if (got_record !== successor_record || got_record[45:0] != model_record[model_level[successor]])
          fail($sformatf("move of best level %0d (%s) answered successor record %h, stored %h", level, name, got_record, successor_record));
      end else begin
        mv_answer_moved = 1'b1;
        mv_answer = got_record;
      end
    end
    if (int'(level_count) != model_level.size())
      fail($sformatf("level_count %0d after a move, model %0d", level_count, model_level.size()));

    if (mv_accept) begin
      model_level.delete(old_key);
      model_level[key] = level;
      model_key[level] = key;
      model_record[level] = record[45:0];
    end
    if (walked || root_split)
      copy_valid = walked ? (height + int'(root_split) >= 2) : 1'b1;
    mv_due = 1'b1;

    // the child copies after the walk and the splits, from the nodes added when the shape is not followed
    mv_walk_key = key;
    mv_walked = walked;
    mv_height = height;
    mv_other_leaf = mv_accept && !same_leaf;
    mv_children_due = !shape_known;
    if (shape_known) begin
      child_update(key, height, walked, mv_other_leaf && ic_splits >= height - 1, mv_other_leaf && ic_splits == height - 2, 2);
      tree_height = height + int'(root_split);
    end

    kind = !mv_accept ? 3 : (answer_key != key) ? 2 : same_leaf ? 0 : 1;
    move_kinds[kind]++;
    move_walks += int'(walked);
    move_splits += int'(mv_split);
    move_deferred += int'(defer);
    move_exempt += int'(exempt);
    move_present += int'(present);
    move_next_leaf += int'(mv_accept && best && !same_leaf && answer_key != key && info_slot == info_count - 1);
    move_loose += int'(!mv_exact);
    move_alone += int'(alone);
    move_short += int'(short_path);
    move_short_next += int'(short_path && kind == 2);
    move_short_first += int'(short_path && kind != 2);
    move_held += int'(held);
    note_cycles(!mv_exact ? 20 : short_path ? 21 + int'(kind == 2) : held ? 23 + kind : 10 + kind + (walked ? 4 : 0), height, mv_added, got_cycles);
    if (!hold) begin
      settled_check();
      if (walked && !settle_ran)
        copy_valid = tree_height >= 2;
      if (mv_accept && !same_leaf)
        note_cycles(18, height, mv_added, settle_tail);
    end
  endtask

  // the level holds the one order of the slot, so bit 55 may be set
  function automatic bit holds_alone(int level, int slot);
    return model_record[level][9:0] == 10'(slot) && model_record[level][19:10] == 10'(slot);
  endfunction

  // a record of one order in the given slot
  task automatic write_alone(int level, int slot);
    logic [63:0] record;
    record = next_random();
    record[19:0] = {10'(slot), 10'(slot)};
    tree_write_value(level, record);
  endtask

  // the caller's sequence: the record made alone, the FIND of the new key, the MOVE; between: 1 WRITE_LEVEL between, 2 READ_LEVEL between, 3 queued
  task automatic prepared_move(int level, int key, int between = 0, bit hold = 1'b0, bit alone = 1'b0);
    logic [63:0] value;
    int slot;
    value = next_random();
    slot = int'(value[9:0]);
    if (between != 1)
      write_alone(level, slot);
    if (between == 3) begin
      tree_move(level, key, slot, hold, 1'b1, alone);
      return;
    end
    tree_find(key);
    if (between == 1)
      write_alone(level, slot);
    if (between == 2)
      tree_read(level);
    tree_move(level, key, slot, hold, 1'b0, alone);
  endtask

  // a new key of the same book, absent
  function automatic int move_key(int old_key);
    int price;
    int key;
    do begin
      case (pick(3))
        0: price = (old_key & 16'hffff) + pick(17) - 8;
        1: price = 16'h8000 + pick(4096);
        default: price = pick(65536);
      endcase
      key = (old_key & 21'h1f0000) | (price & 16'hffff);
    end while (model_level.exists(key));
    return key;
  endfunction

  function automatic int book_key(int book);
    int key;
    do
      key = make_key(book, 16'h8000 + pick(512));
    while (model_level.exists(key));
    return key;
  endfunction

  // a level and a new key of its book with the wanted shape (-1 any): same leaf, deferred rebalance,
  // split nodes, root split, best level, successor (0 none, 1 in the old leaf and below the key,
  // 2 in the next leaf and below the key, 3 of another book, 4 above the key)
  int mt_level;
  int mt_key;
  int avoid_parent = -1;
  int avoid_leaf = -1;

  // the level in the last slot of its leaf (1) or not (0), -1 any
  int want_last = -1;

  function automatic bit move_fits(int level, int key, int same, int defer, int splits, int root_split, int successor_kind);
    int old_key;
    int old_leaf;
    int target;
    int successor;
    int kind;
    bit is_same;
    old_key = model_key[level];
    old_leaf = int'(levels_word(level)[53:46]);
    target = walk_to(key);
    is_same = target == old_leaf;
    if (same >= 0 && int'(is_same) != same)
      return 1'b0;
    if (avoid_leaf >= 0 && (old_leaf == avoid_leaf || target == avoid_leaf))
      return 1'b0;
    if (avoid_parent >= 0 && (parent_of(key) == avoid_parent || parent_of(old_key) == avoid_parent))
      return 1'b0;
    if (defer >= 0 && int'(!is_same && info_count == 2 && !info_root) != defer)
      return 1'b0;
    if (want_last >= 0 && int'(info_slot == info_count - 1) != want_last)
      return 1'b0;
    if (splits >= 0 || root_split >= 0) begin
      if (is_same) begin
        ic_splits = 0;
        ic_root = 1'b0;
      end else
        insert_chain(key);
      if ((splits >= 0 && ic_splits != splits) || (root_split >= 0 && int'(ic_root) != root_split))
        return 1'b0;
    end
    if (successor_kind >= 0) begin
      successor = old_key;
      if (!model_level.next(successor))
        kind = 0;
      else if ((successor >> 16) != (old_key >> 16))
        kind = 3;
      else if (successor > key)
        kind = 4;
      else
        kind = (info_slot < info_count - 1) ? 1 : 2;
      if (kind != successor_kind)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit move_target(int same, int defer, int splits, int root_split, int best, int successor_kind);
    int found;
    int old_key;
    int book;
    int key;
    int probe;
    found = 0;
    mt_level = -1;
    foreach (model_key[level]) begin
      old_key = model_key[level];
      book = old_key >> 16;
      if (best >= 0 && int'(is_best(old_key)) != best)
        continue;
      leaf_info(level);
      if (defer == 1 && (info_count != 2 || info_root))
        continue;
      probe = (book << 16) - 1;
      while (model_level.next(probe) && (probe >> 16) == book) begin
        for (int side = 0; side < 2; side++) begin
          key = side == 0 ? probe - 1 : probe + 1;
          if ((key >> 16) != book || model_level.exists(key))
            continue;
          if (move_fits(level, key, same, defer, splits, root_split, successor_kind)) begin
            found++;
            if (pick(found) == 0) begin
              mt_level = level;
              mt_key = key;
            end
          end
        end
      end
    end
    return mt_level >= 0;
  endfunction

  // a move of the wanted shape, the tree reshaped in the given books until it holds one
  task automatic find_move_case(string name, int first_book, int books, int same, int defer, int splits, int root_split, int best, int successor_kind);
    int tries;
    tries = 0;
    while (!move_target(same, defer, splits, root_split, best, successor_kind) && tries < 300) begin
      if (model_level.size() < 24 || (model_level.size() < 120 && pick(2) == 0))
        tree_insert(book_key(first_book + pick(books)));
      else
        tree_delete(live_level(pick(model_level.size())));
      tries++;
    end
    if (mt_level < 0)
      fail($sformatf("no level in the tree for the move case %s", name));
  endtask

  task automatic move_case(string name, int between, int first_book, int books, int same, int defer, int splits, int root_split, int best, int successor_kind, bit alone = 1'b0);
    find_move_case(name, first_book, books, same, defer, splits, root_split, best, successor_kind);
    if (mt_level < 0)
      return;
    prepared_move(mt_level, mt_key, between, 1'b0, alone);
    $display("move: %s, ok %0d, %0d cycles, busy %0d more", name, got_ok, got_cycles, settle_tail);
  endtask

  // the same case without the FIND (0), after a FIND and a request that changes the tree (1), after a FIND of another key (2)
  task automatic unkept_move(string name, int form, int same, int best = -1, int successor_kind = -1, bit alone = 1'b0);
    int slot;
    int other;
    logic [63:0] value;
    find_move_case(name, 10, 2, same, 0, 0, -1, best, successor_kind);
    if (mt_level < 0)
      return;
    value = next_random();
    slot = int'(value[9:0]);
    write_alone(mt_level, slot);
    if (form != 0)
      tree_find(form == 2 ? book_key(12) : mt_key);
    if (form == 1) begin
      do
        other = book_key(12);
      while (other == mt_key);
      tree_insert(other);
    end
    tree_move(mt_level, mt_key, slot, 1'b0, 1'b0, alone);
    $display("move: %s, ok %0d, %0d cycles", name, got_ok, got_cycles);
  endtask

  task automatic move_leaf_cases();
    int keys [3];
    reset_unit();
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_key(10, 16'h8000 + 16 * i);
      tree_insert(keys[i]);
    end
    prepared_move(model_level[keys[1]], keys[0] - 3);
    $display("move: within the root leaf, ok %0d, %0d cycles", got_ok, got_cycles);
    prepared_move(model_level[keys[2]], keys[0] + 5, 3);
    $display("move: within the root leaf, queued behind its find, ok %0d, %0d cycles", got_ok, got_cycles);

    for (int i = 0; i < 60; i++)
      tree_insert(book_key(10 + pick(2)));
    move_case("same leaf", 0, 10, 2, 1, -1, -1, -1, 0, -1);
    move_case("same leaf, write between", 1, 10, 2, 1, -1, -1, -1, 0, -1);
    move_case("same leaf, read between", 2, 10, 2, 1, -1, -1, -1, 0, -1);
    move_case("same leaf, queued behind its find", 3, 10, 2, 1, -1, -1, -1, 0, -1);
    move_case("same leaf, best level, successor above the new key", 0, 10, 2, 1, -1, -1, -1, 1, 4);
    move_case("another leaf", 0, 10, 2, 0, 0, 0, -1, 0, -1);
    move_case("another leaf, write between", 1, 10, 2, 0, 0, 0, -1, 0, -1);
    move_case("another leaf, queued behind its find", 3, 10, 2, 0, 0, 0, -1, 0, -1);
    move_case("into a full leaf", 0, 10, 2, 0, 0, 1, 0, 0, -1);
    unkept_move("same leaf without a find", 0, 1);
    unkept_move("same leaf, find and insert of another key between", 1, 1);
    unkept_move("same leaf after a find of another key", 2, 1);
    unkept_move("another leaf without a find", 0, 0);
    unkept_move("another leaf, find and insert of another key between", 1, 0);
  endtask

  // ascending keys until a move to the right end splits the wanted nodes
  task automatic split_case(string name, int height, int splits, bit root, bit best);
    int key;
    int level;
    int target;
    int count;
    reset_unit();
    level = -1;
    count = 0;
    while (level < 0 && count < 250) begin
      tree_insert(make_key(6, 100 + 4 * count));
      count++;
      void'(model_level.last(key));
      key++;
      insert_chain(key);
      if (tree_height != height || ic_splits != splits || ic_root != root)
        continue;
      target = walk_path[walk_path.size() - 1];
      foreach (model_key[l]) begin
        leaf_info(l);
        if (level < 0 && !info_root && info_count >= 3 && int'(levels_word(l)[53:46]) != target && is_best(model_key[l]) == best)
          level = l;
      end
    end
    if (level < 0) begin
      fail($sformatf("no tree for the move case %s", name));
      return;
    end
    prepared_move(level, key);
    if (root && tree_height != height + 1)
      fail($sformatf("move case %s left height %0d", name, tree_height));
    $display("move: %s, height %0d, ok %0d, %0d cycles, busy %0d more, %0d nodes added", name, height, got_ok, got_cycles, settle_tail, mv_added);
  endtask

  // a deferred rebalance tree: leaves of 2 keys from descending inserts, some fuller ones
  task automatic build_defer_tree();
    reset_unit();
    for (int i = 47; i >= 0; i--)
      tree_insert(make_key(10 + i / 24, 16'h8000 + 8 * (i % 24)));
    for (int i = 0; i < 12; i++)
      tree_insert(book_key(10 + pick(2)));
  endtask

  // a level away from the leaf that waits: a leaf of 3 keys or more under another parent, not its last slot
  function automatic int far_level(int leaf);
    int parent;
    parent = parent_of(int'(keys_word(leaf)[20:0]));
    foreach (model_key[l]) begin
      leaf_info(l);
      if (!info_root && info_count >= 3 && info_slot < info_count - 1 && parent_of(model_key[l]) != parent)
        return l;
    end
    return -1;
  endfunction

  // a move that leaves its old leaf with one key, held until the following requests
  int held_leaf;

  task automatic held_move(string name);
    held_leaf = -1;
    find_move_case(name, 10, 2, 0, 1, 0, -1, 0, -1);
    if (mt_level < 0)
      return;
    held_leaf = int'(levels_word(mt_level)[53:46]);
    prepared_move(mt_level, mt_key, 0, 1'b1);
    chain_next = 1'b1;
    tree_find(mt_key);
  endtask

  task automatic still_waiting(string name);
    if (!dut.thin[held_leaf] || node_count(held_leaf) != 1)
      fail($sformatf("%s: leaf %0d of one key rebalanced early (%0d keys, thin bit %0d)", name, held_leaf, node_count(held_leaf), dut.thin[held_leaf]));
  endtask

  task automatic deferred_cases();
    int key;
    int level;
    int slot;
    int cycles;
    logic [63:0] value;

    build_defer_tree();
    move_case("old leaf left with one key, rebalanced when idle", 0, 10, 2, 0, 1, 0, -1, 0, -1);
    move_case("old leaf left with one key, into a full leaf", 0, 10, 2, 0, 1, 1, -1, 0, -1);

    // finds keep the rebalance waiting, an insert runs it first and walks
    held_move("deferred rebalance, finds, insert");
    if (held_leaf >= 0) begin
      chain_next = 1'b1;
      tree_find(int'(keys_word(held_leaf)[20:0]));
      do
        key = book_key(11);
      while (walk_to(key) == held_leaf);
      chain_next = 1'b1;
      tree_find(key);
      still_waiting("finds after a move");
      chain_next = 1'b1;
      tree_insert(key);
      still_waiting("insert after a move");
      $display("move: leaf of one key kept by an insert after its find, insert taken %0d cycles late, %0d cycles", got_wait, got_cycles);
    end

    // a delete runs it first
    held_move("deferred rebalance, finds, delete");
    if (held_leaf >= 0) begin
      chain_next = 1'b1;
      tree_find(book_key(10));
      still_waiting("finds after a move");
      level = far_level(held_leaf);
      if (level < 0) begin
        fail("no level away from the leaf that waits");
        settled_check();
      end else begin
        chain_next = 1'b1;
        tree_delete(level);
        still_waiting("delete after a move");
        $display("move: leaf of one key kept by a delete, delete taken %0d cycles late, %0d cycles", got_wait, got_cycles);
      end
    end

    // rebalanced in the idle cycle after a find, so the insert after it walks
    held_move("deferred rebalance, find, idle, insert");
    if (held_leaf >= 0) begin
      do
        key = book_key(10);
      while (walk_to(key) == held_leaf);
      chain_next = 1'b1;
      tree_find(key);
      tree_insert(key);
      still_waiting("an idle cycle between a find and its insert");
      if (insert_walk != 1)
        fail("insert after its find and an idle cycle did not start from the kept leaf");
      $display("move: leaf of one key kept through an idle cycle between a find and its insert, insert %0d cycles", got_cycles);
    end

    // two moves in a row, the second one taken after the first one's rebalance
    held_move("two moves leaving leaves of one key");
    if (held_leaf >= 0) begin
      avoid_parent = parent_of(int'(keys_word(held_leaf)[20:0]));
      void'(move_target(0, 1, 0, -1, 0, -1));
      avoid_parent = -1;
      if (mt_level < 0) begin
        fail("no second move away from the leaf that waits");
        settled_check();
      end else begin
        value = next_random();
        slot = int'(value[9:0]);
        chain_next = 1'b1;
        tree_find(mt_key);
        chain_next = 1'b1;
        write_alone(mt_level, slot);
        chain_next = 1'b1;
        tree_move(mt_level, mt_key, slot);
        $display("move: second move leaving a leaf of one key, taken %0d cycles late, %0d cycles", got_wait, got_cycles);
      end
    end

    // the second one queued behind its find
    held_move("two moves, the second queued");
    if (held_leaf >= 0) begin
      avoid_parent = parent_of(int'(keys_word(held_leaf)[20:0]));
      void'(move_target(0, 1, 0, -1, 0, -1));
      avoid_parent = -1;
      if (mt_level < 0) begin
        fail("no second move away from the leaf that waits");
        settled_check();
      end else begin
        value = next_random();
        slot = int'(value[9:0]);
        chain_next = 1'b1;
        write_alone(mt_level, slot);
        chain_next = 1'b1;
        tree_move(mt_level, mt_key, slot, 1'b0, 1'b1);
        $display("move: second move queued behind its find, taken %0d cycles late, %0d cycles", got_wait, got_cycles);
      end
    end

    // the second one within a kept leaf other than the waiting one goes first
    held_move("a move within another leaf while a rebalance waits");
    if (held_leaf >= 0) begin
      avoid_leaf = held_leaf;
      void'(move_target(1, -1, -1, -1, 0, -1));
      avoid_leaf = -1;
      if (mt_level < 0) begin
        fail("no move within another leaf");
        settled_check();
      end else begin
        value = next_random();
        slot = int'(value[9:0]);
        chain_next = 1'b1;
        tree_find(mt_key);
        chain_next = 1'b1;
        write_alone(mt_level, slot);
        chain_next = 1'b1;
        tree_move(mt_level, mt_key, slot, 1'b1);
        cycles = got_cycles;
        chain_next = 1'b1;
        tree_find(mt_key);
        still_waiting("move within another leaf");
        settled_check();
        $display("move: within another leaf while a rebalance waits, %0d cycles, rebalance %0d cycles after", cycles, settle_busy);
      end
    end
  endtask

  // a book of one key above the reshaped ones, whose best level has no successor in its book
  task automatic lone_key(int book);
    int key;
    key = (book << 16) - 1;
    if (!model_level.next(key) || (key >> 16) != book)
      tree_insert(make_key(book, 16'h8000));
  endtask

  task automatic best_cases();
    reset_unit();
    for (int i = 0; i < 60; i++)
      tree_insert(book_key(10 + pick(4)));
    move_case("best level, successor in the old leaf below the new key", 0, 10, 4, -1, 0, -1, -1, 1, 1);
    move_case("best level, successor in the old leaf below the new key, old leaf left with one key", 0, 10, 4, 0, 1, 0, -1, 1, 1);
    move_case("best level, successor in the next leaf below the new key", 0, 10, 4, 0, -1, -1, -1, 1, 2);
    move_case("best level, successor in the next leaf, queued", 3, 10, 4, 0, -1, -1, -1, 1, 2);
    lone_key(15);
    lone_key(20);
    move_case("best level, successor of another book", 0, 10, 4, -1, -1, -1, -1, 1, 3);
    lone_key(20);
    move_case("best level, no successor", 0, 10, 4, -1, -1, -1, -1, 1, 0);
    move_case("best level, successor above the new key, another leaf", 0, 10, 4, 0, -1, -1, -1, 1, 4);
    find_move_case("best level, successor below, no find", 10, 4, -1, 0, -1, -1, 1, 1);
    if (mt_level >= 0) begin
      write_alone(mt_level, 5);
      tree_move(mt_level, mt_key, 5);
      $display("move: best level, successor below the new key, no find, %0d cycles", got_cycles);
    end
  endtask

  // bit 55: the expected path and count of the last MOVE (-1 count as the model gives it)
  function automatic void alone_verdict(string name, bit ok, bit short_path, int cycles);
    if (mv_short != short_path)
      fail($sformatf("bench error: case %s predicted %s the short path", name, mv_short ? "with" : "without"));
    if (got_ok != ok)
      fail($sformatf("alone: %s answered ok %0d, not %0d", name, got_ok, ok));
    if (cycles >= 0 && got_cycles != cycles)
      fail($sformatf("alone: %s took %0d cycles, not %0d", name, got_cycles, cycles));
    $display("alone: %s, ok %0d, key %h, %0d cycles (model %0d)", name, got_ok, got_key, got_cycles, mv_cycles);
  endfunction

  task automatic alone_case(string name, int between, int same, int best, int successor_kind, int last, bit short_path, int cycles);
    want_last = last;
    find_move_case(name, 10, 4, same, 0, 0, -1, best, successor_kind);
    want_last = -1;
    if (mt_level < 0)
      return;
    prepared_move(mt_level, mt_key, between, 1'b0, 1'b1);
    alone_verdict(name, 1'b1, short_path, cycles);
  endtask

  task automatic alone_cases();
    int keys [3];
    int level;
    int own;
    int successor;
    int slot;
    int cycles;
    bit short_path;
    logic [63:0] value;

    // root leaf, successor below the new key
    reset_unit();
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_key(10, 16'h8000 + 16 * i);
      tree_insert(keys[i]);
    end
    prepared_move(model_level[keys[0]], keys[1] + 3, 0, 1'b0, 1'b1);
    alone_verdict("root leaf, successor below the new key", 1'b1, 1'b1, 2);
    if (int'(got_key) != keys[1])
      fail($sformatf("alone: root leaf move answered key %h, not the successor %h", got_key, keys[1]));
    prepared_move(model_level[keys[1]], keys[2] + 3, 3, 1'b0, 1'b1);
    alone_verdict("root leaf, successor below the new key, queued behind its find", 1'b1, 1'b1, 2);
    if (int'(got_key) != keys[1] + 3)
      fail($sformatf("alone: queued root leaf move answered key %h, not the successor %h", got_key, keys[1] + 3));

    // best level within its kept leaf
    reset_unit();
    for (int i = 0; i < 60; i++)
      tree_insert(book_key(10 + pick(4)));
    alone_case("successor below the new key", 0, 1, 1, 1, -1, 1'b1, 2);
    alone_case("successor below the new key, write between", 1, 1, 1, 1, -1, 1'b1, 2);
    alone_case("successor below the new key, read between", 2, 1, 1, 1, -1, 1'b1, 2);
    alone_case("successor below the new key, queued behind its find", 3, 1, 1, 1, -1, 1'b1, 2);
    alone_case("successor above the new key in the next slot", 0, 1, 1, 4, 0, 1'b1, 1);
    alone_case("successor above the new key in the next leaf", 0, 1, 1, 4, 1, 1'b1, 1);
    lone_key(15);
    lone_key(20);
    alone_case("successor of another book in the next slot", 0, 1, 1, 3, 0, 1'b1, 1);
    lone_key(20);
    alone_case("no successor", 0, 1, 1, 0, -1, 1'b1, 1);

    // the new key in the kept leaf: refused with the level's own record
    want_last = 0;
    find_move_case("new key present", 10, 4, 1, 0, 0, -1, 1, 1);
    want_last = -1;
    if (mt_level >= 0) begin
      level = mt_level;
      own = model_key[level];
      successor = own;
      void'(model_level.next(successor));
      write_alone(level, 7);
      tree_find(successor);
      tree_move(level, successor, 7, 1'b0, 1'b0, 1'b1);
      alone_verdict("new key present, the successor in the next slot", 1'b0, 1'b0, 2);
      tree_move(level, successor, 7, 1'b0, 1'b1, 1'b1);
      alone_verdict("new key present, the successor, queued behind its find", 1'b0, 1'b0, 2);
      tree_find(own);
      tree_move(level, own, 7, 1'b0, 1'b0, 1'b1);
      alone_verdict("new key present, the level's own key", 1'b0, 1'b0, 2);
    end

    // the level in another leaf, or no kept leaf: as without bit 55
    alone_case("another leaf, successor below the new key", 0, 0, 1, 1, -1, 1'b0, 8);
    alone_case("another leaf, successor above the new key", 0, 0, 1, 4, -1, 1'b0, 8);
    unkept_move("bit 55 without a find, successor below the new key", 0, 1, 1, 1, 1'b1);
    alone_verdict("without a find, successor below the new key", 1'b1, 1'b0, -1);
    unkept_move("bit 55 after a find of another key, successor below the new key", 2, 1, 1, 1, 1'b1);
    alone_verdict("after a find of another key, successor below the new key", 1'b1, 1'b0, -1);
    unkept_move("bit 55 after a find and an insert of another key", 1, 1, 1, -1, 1'b1);
    alone_verdict("after a find and an insert of another key", 1'b1, 1'b0, -1);

    // bit 54 clear
    alone_case("not the best, next slot below the new key", 0, 1, 0, 1, -1, 1'b0, 2);
    alone_case("not the best, next slot above the new key", 0, 1, 0, 4, 0, 1'b0, 2);
    alone_case("not the best, another leaf", 0, 0, 0, -1, -1, 1'b0, 2);

    // within a kept leaf other than the one whose rebalance waits, taken first
    build_defer_tree();
    held_move("bit 55 while a rebalance waits");
    if (held_leaf >= 0) begin
      avoid_leaf = held_leaf;
      void'(move_target(1, -1, -1, -1, 1, 1));
      avoid_leaf = -1;
      if (mt_level < 0) begin
        fail("no best level within another leaf while a rebalance waits");
        settled_check();
      end else begin
        value = next_random();
        slot = int'(value[9:0]);
        chain_next = 1'b1;
        tree_find(mt_key);
        chain_next = 1'b1;
        write_alone(mt_level, slot);
        chain_next = 1'b1;
        tree_move(mt_level, mt_key, slot, 1'b1, 1'b0, 1'b1);
        cycles = got_cycles;
        short_path = mv_short;
        chain_next = 1'b1;
        tree_find(mt_key);
        still_waiting("bit 55 within another leaf");
        settled_check();
        if (!short_path)
          fail("bench error: bit 55 within another leaf while a rebalance waits predicted without the short path");
        if (cycles != 2)
          fail($sformatf("alone: within another leaf while a rebalance waits took %0d cycles, not 2", cycles));
        $display("alone: within another leaf while a rebalance waits, %0d cycles, rebalance %0d cycles after", cycles, settle_busy);
      end
    end
  endtask

  task automatic refused_cases();
    int level;
    int key;
    int other;
    logic [63:0] record;
    reset_unit();
    for (int i = 0; i < 40; i++)
      tree_insert(book_key(10 + pick(2)));

    // head or tail of the stored record not the given slot
    level = live_level(pick(model_level.size()));
    key = move_key(model_key[level]);
    record = next_random();
    record[19:0] = {10'd21, 10'd20};
    tree_write_value(level, record);
    tree_find(key);
    tree_move(level, key, 21);
    $display("move: refused, head %0d and slot 21, %0d cycles", record[9:0], got_cycles);
    record[19:0] = {10'd22, 10'd21};
    tree_write_value(level, record);
    tree_find(key);
    tree_move(level, key, 21);
    $display("move: refused, tail %0d and slot 21, %0d cycles", record[19:10], got_cycles);
    tree_move(level, key, 21);
    $display("move: refused without a find, %0d cycles", got_cycles);

    // the refusal drops the kept leaf, so the next move walks
    tree_find(key);
    tree_move(level, key, 21);
    chain_next = 1'b1;
    write_alone(level, 21);
    tree_move(level, key, 21);
    $display("move: accepted after a refusal, %0d cycles", got_cycles);

    // the new key present: after a find that hit, queued behind it, without a find, the level's own key
    other = -1;
    while (other < 0) begin
      level = live_level(pick(model_level.size()));
      foreach (model_level[k])
        if ((k >> 16) == (model_key[level] >> 16) && k != model_key[level])
          other = k;
    end
    write_alone(level, 9);
    tree_find(other);
    tree_move(level, other, 9);
    $display("move: refused after a find that hit, %0d cycles", got_cycles);
    tree_move(level, other, 9, 1'b0, 1'b1);
    $display("move: refused behind a find that hit, %0d cycles", got_cycles);
    tree_move(level, other, 9);
    $display("move: refused to a present key without a find, %0d cycles", got_cycles);
    tree_find(model_key[level]);
    tree_move(level, model_key[level], 9);
    $display("move: refused to its own key, %0d cycles", got_cycles);

    // refused best level, answered with its record as read
    foreach (model_key[l])
      if (is_best(model_key[l]))
        level = l;
    key = move_key(model_key[level]);
    record = next_random();
    record[19:0] = {10'd30, 10'd31};
    tree_write_value(level, record);
    tree_find(key);
    tree_move(level, key, 30);
    $display("move: refused best level, %0d cycles", got_cycles);
  endtask

  // full side: settled moves, and pairs whose second move is taken with a rebalance waiting
  int most_nodes = 0;

  task automatic full_moves(int count);
    int level;
    int key;
    int slot;
    logic [63:0] value;
    for (int n = 0; n < count; n++) begin
      level = live_level(pick(model_level.size()));
      key = move_key(model_key[level]);
      if (pick(2) == 0) begin
        prepared_move(level, key, pick(4), 1'b0, pick(2) == 0);
      end else begin
        prepared_move(level, key, 0, 1'b1, pick(2) == 0);
        chain_next = 1'b1;
        tree_find(key);
        level = live_level(pick(model_level.size()));
        key = move_key(model_key[level]);
        value = next_random();
        slot = int'(value[9:0]);
        chain_next = 1'b1;
        tree_find(key);
        chain_next = 1'b1;
        write_alone(level, slot);
        chain_next = 1'b1;
        tree_move(level, key, slot, 1'b0, 1'b0, pick(2) == 0);
      end
      if (tree_nodes > most_nodes)
        most_nodes = tree_nodes;
      if (tree_nodes > 256 || level_count != 9'd256)
        fail($sformatf("full side holds %0d nodes and %0d levels", tree_nodes, level_count));
    end
  endtask

  task automatic full_side_moves();
    int moves;
    reset_unit();
    for (int i = 255; i >= 0; i--)
      tree_insert(i * 8191);
    moves = op_counts[7];
    full_moves(40);
    $display("move: 256 levels from descending inserts, %0d moves, height %0d, %0d nodes", op_counts[7] - moves, tree_height, tree_nodes);
    delete_alternate(0);
    fill_to_full(64);
    full_moves(40);
    $display("move: 256 levels after a refill, height %0d, %0d nodes, at most %0d nodes", tree_height, tree_nodes, most_nodes);
  endtask

  // after a reset: a request in its first cycle, then normal use with moves
  task automatic after_reset(string name);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_copies();
    clear_move_state();
    clear_model();
    req_valid = 1'b1;
    req_op = OP_FIND;
    req_key = 21'(make_key(10, 1));
    if (!req_ready)
      fail($sformatf("reset %s: not ready in the first cycle after it", name));
    @(negedge clk);
    req_valid = 1'b0;
    #2;
    if (!rsp_valid || rsp_ok)
      fail($sformatf("reset %s: find in the first cycle after it did not miss at once", name));
    check_tree();
    for (int i = 0; i < 40; i++)
      tree_insert(book_key(10 + pick(2)));
    move_case("same leaf after a reset", 0, 10, 2, 1, -1, -1, -1, -1, -1);
    move_case("another leaf after a reset", 0, 10, 2, 0, 1, -1, -1, -1, -1);
    find_all();
    delete_all_ordered(1'b0);
    $display("move: reset %s, then reuse", name);
  endtask

  task automatic reset_cases();
    int slot;
    int cycles;
    int height;
    bit seen;
    logic [63:0] value;

    // in the tail of a move to another leaf
    reset_unit();
    for (int i = 0; i < 40; i++)
      tree_insert(book_key(10 + pick(2)));
    find_move_case("reset during a move to another leaf", 10, 2, 0, -1, -1, -1, 0, -1);
    if (mt_level >= 0) begin
      value = next_random();
      slot = int'(value[9:0]);
      write_alone(mt_level, slot);
      tree_find(mt_key);
      @(negedge clk);
      req_valid = 1'b1;
      req_op = OP_MOVE;
      req_key = 21'(mt_key);
      req_level = 8'(mt_level);
      req_record = {34'd0, 10'(slot), 10'(slot)};
      #1;
      if (!req_ready)
        fail("move before a reset not taken at once");
      @(negedge clk);
      req_valid = 1'b0;
      req_op = 3'd0;
      cycles = 1;
      while (!rsp_valid && cycles < OP_TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!rsp_ok || cycles != 2)
        fail($sformatf("move before a reset answered ok %0d in %0d cycles", rsp_ok, cycles));
      op_counts[7]++;
      op_total++;
      @(negedge clk);
      #2;
      if (req_ready)
        fail("move to another leaf left the unit idle after its answer");
    end
    after_reset("during a move to another leaf");

    // during the rebalance of the thin leaf that the move left, some cycles after its start
    reset_unit();
    for (int i = 0; i < 40; i++)
      tree_insert(book_key(10 + pick(2)));
    find_move_case("reset during a deferred rebalance", 10, 2, 0, 1, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      height = current_height();
      prepared_move(mt_level, mt_key, 0, 1'b1);
      seen = 1'b0;
      cycles = 0;
      while (cycles < OP_TIMEOUT && !(seen && !req_ready)) begin
        if (req_ready && !seen) begin
          seen = 1'b1;
          if (mv_due)
            check_move_result();
        end
        @(negedge clk);
        cycles++;
      end
      if (!seen || req_ready)
        fail("deferred rebalance before a reset did not start");
      repeat (height) begin
        @(negedge clk);
        if (req_ready)
          fail("deferred rebalance ended before the reset");
      end
      #2;
    end
    after_reset("during a deferred rebalance");
  endtask

  // random MOVE of the caller: the record made alone or not, and forms of the FIND before it
  task automatic random_move();
    int level;
    int key;
    int other;
    int slot;
    int form;
    bit refuse;
    logic [63:0] value;
    level = live_level(pick(model_level.size()));

    // a quarter of them move the best level of the book
    if (pick(4) == 0) begin
      key = (model_key[level] & 21'h1f0000) - 1;
      void'(model_level.next(key));
      level = model_level[key];
    end
    key = move_key(model_key[level]);
    if (pick(12) == 0) begin
      foreach (model_level[k])
        if ((k >> 16) == (model_key[level] >> 16))
          key = k;
    end
    refuse = pick(6) == 0;
    value = next_random();
    slot = refuse ? int'(model_record[level][19:10]) : int'(value[9:0]);
    form = pick(10);
    if (!refuse && form != 1)
      write_alone(level, slot);
    case (form)
      0: ;
      3: begin
        tree_move(level, key, slot, 1'b0, 1'b1, holds_alone(level, slot) && pick(2) == 0);
        return;
      end
      7: begin
        tree_find(key);
        if (model_level.size() < 256 && pick(2) == 0) begin
          do
            other = fresh_key(64);
          while (other == key);
          tree_insert(other);
        end else if (model_level.size() > 1) begin
          do
            other = live_level(pick(model_level.size()));
          while (other == level);
          tree_delete(other);
        end
      end
      8: begin
        do
          other = fresh_key(64);
        while (other == key);
        tree_find(other);
      end
      default: begin
        tree_find(key);
        if (form == 1 && !refuse)
          write_alone(level, slot);
        if (form == 2)
          tree_read(live_level(pick(model_level.size())));
      end
    endcase
    tree_move(level, key, slot, 1'b0, 1'b0, holds_alone(level, slot) && pick(2) == 0);
  endtask

  task automatic move_phases();
    $display("move: requests of release 1.0 done with %0d errors, MOVE phases follow", errors);
    phase = "MOVE within a leaf and to another leaf";
    move_leaf_cases();
    phase = "MOVE into full leaves";
    split_case("leaf split", 2, 1, 1'b0, 1'b0);
    split_case("leaf and parent split", 3, 2, 1'b0, 1'b0);
    split_case("splits to the root", 2, 2, 1'b1, 1'b0);
    split_case("splits to the root", 3, 3, 1'b1, 1'b0);
    split_case("splits to the root, best level", 3, 3, 1'b1, 1'b1);
    phase = "MOVE with a deferred rebalance";
    deferred_cases();
    phase = "MOVE of a best level";
    best_cases();
    phase = "MOVE with the order known alone";
    alone_cases();
    phase = "refused MOVE";
    refused_cases();
    phase = "MOVE on a full side";
    full_side_moves();
    phase = "reset during a MOVE";
    reset_cases();

    phase = "random traffic with MOVE";
    reset_unit();
    before_ops = int'(op_total);
    random_run(random_ops / 2, 30, 20);
    settled_check();
    find_all();
    read_all();
    $display("random with moves: seed %0d, %0d operations, %0d levels at the end", seed, int'(op_total) - before_ops, model_level.size());
    before_ops = int'(op_total);
    random_run(random_ops / 2, 50, 20);
    settled_check();
    find_all();
    read_all();
    $display("random with moves near full: seed %0d, %0d operations, %0d levels at the end", seed, int'(op_total) - before_ops, model_level.size());
  endtask


  // leaf split with the parent from the walk: a key whose leaf is full and whose walk reads the wanted nodes (-1 any)
  int split_key_found;

  function automatic bit split_key(int splits, int walk, int book);
    int probe;
    int found;
    split_key_found = -1;
    found = 0;
    foreach (model_level[k]) begin
      probe = k + 1;
      if ((probe >> 16) != book || model_level.exists(probe) || (walk >= 0 && walk_nodes(probe) != walk))
        continue;
      insert_chain(probe);
      if (ic_splits == splits && !ic_root) begin
        found++;
        if (pick(found) == 0)
          split_key_found = probe;
      end
    end
    return split_key_found >= 0;
  endfunction

  // the tree grown in the book until it holds such a key
  task automatic find_split_key(string name, int splits, int walk, int book);
    int tries;
    if (dut.thin_count != 0)
      drain_thin();
    tries = 0;
    while (!split_key(splits, walk, book) && tries < 200) begin
      tree_insert(book_key(book));
      tries++;
    end
    if (split_key_found < 0)
      fail($sformatf("no key for the insert case %s", name));
  endtask

  // an INSERT that splits, with the next request offered in its response cycle, or in the cycle after it when
  // late: 0 none, 1 READ_LEVEL of the last level that moved right, 2 DELETE of a level in another leaf, 3 FIND
  // of an absent key, 4 READ_LEVEL of both levels that moved right (the last one first, the other in its answer cycle),
  // 5 INSERT of an absent key whose leaf has room, 6 FIND of a present key outside both halves
  int follow_key;

  // a present key in neither of the given leaves, -1 none
  function automatic int other_leaf_key(int left, int right);
    int found;
    int chosen;
    int node;
    found = 0;
    chosen = -1;
    foreach (model_level[k]) begin
      node = walk_to(k);
      if (node != left && node != right) begin
        found++;
        if (pick(found) == 0)
          chosen = k;
      end
    end
    return chosen;
  endfunction

  task automatic split_then(string name, int key, bit after_find, int follow, int expect_wait, bit late = 1'b0);
    int walk;
    int splits;
    bit root_split;
    int mark;
    int listed;
    bit early;
    int expect_cycles;
    int cycles;
    int top_key;
    int low_key;
    int first_wait;
    int right;
    int tries;
    int expect_nodes;
    int leaf;
    int level;
    int grown [$];
    logic [63:0] record;
    logic [127:0] kw;
    int height;
    int owner;

    // thin leaves are rebalanced first, so that no rebalance runs before the INSERT or its follower
    if (dut.thin_count != 0 && !after_find)
      drain_thin();
    height = tree_height;
    walk = after_find ? find_walk : walk_nodes(key);
    if (after_find && (last_op != OP_FIND || int'(last_key) != key))
      fail($sformatf("bench error: insert case %s not right after the FIND of its key", name));
    insert_chain(key);
    splits = ic_splits;
    root_split = ic_root;
    leaf = walk_path[walk_path.size() - 1];
    kw = keys_word(leaf);
    for (int i = 0; i < int'(kw[86:84]); i++)
      grown.push_back(int'(kw[21*i +: 21]));
    grown.push_back(key);
    grown.sort();
    top_key = grown[grown.size() - 1];
    low_key = grown[grown.size() - 2];
    mark = int'(dut.node_mark);
    // bit 57 clear, so that the follower meets the answer at the end of the split
    record = next_random();
    record[57] = 1'b0;
    request(OP_INSERT, 21'(key), 8'd0, record);
    cycles = got_cycles;
    if (!got_ok || model_key.exists(int'(got_level))) begin
      fail($sformatf("insert case %s: answered ok %0d level %0d", name, got_ok, got_level));
      settled_check();
      return;
    end
    model_insert(key, int'(got_level), record[45:0]);

    // each node from the free list adds a cycle, except the new leaf, whose free word the walk read.
    // Right after a FIND whose walk read the parent the left half is written as the INSERT is taken
    listed = (splits + int'(root_split)) - (int'(dut.node_mark) - mark);
    early = walk >= 2;
    expect_cycles = (after_find ? 1 : walk + 2) + 4 * splits - int'(walk >= 2) - int'(early)
                  + listed - int'(mark == 256);
    tree_nodes += splits + int'(root_split);
    tree_height += int'(root_split);
    copy_valid = tree_height >= 2;
    child_update(key, height, !after_find, splits >= height - 1, splits == height - 2, 1);

    level = -1;
    if (follow == 2)
      foreach (model_key[l])
        if (level < 0 && int'(levels_word(l)[53:46]) != leaf) begin
          leaf_info(l);
          if (info_count >= 3 && !info_root)
            level = l;
        end
    if (follow != 0 && !late)
      chain_next = 1'b1;
    case (follow)
      1: tree_read(model_level[top_key]);
      2: begin
        if (level < 0) begin
          chain_next = 1'b0;
          fail($sformatf("insert case %s: no level in another leaf to delete", name));
        end else
          tree_delete(level);
      end
      3: begin
        tries = 0;
        do begin
          follow_key = book_key(int'(key >> 16));
          insert_chain(follow_key);
          tries++;
        end while (ic_splits != 0 && tries < 100);
        tree_find(follow_key);
        if (got_ok || got_cycles != find_walk + 1)
          fail($sformatf("insert case %s: find of %h after it answered ok %0d in %0d cycles, not a miss in %0d", name, follow_key, got_ok, got_cycles, find_walk + 1));
      end
      5: begin
        tries = 0;
        do begin
          follow_key = book_key(int'(key >> 16) ^ 1);
          insert_chain(follow_key);
          tries++;
        end while (ic_splits != 0 && tries < 100);
        tree_insert(follow_key);
      end
      4: begin
        right = int'(links_word(leaf)[39:32]);
        tree_read(model_level[top_key]);
        first_wait = got_wait;
        if (int'(got_record[53:46]) != right)
          fail($sformatf("insert case %s: level %0d read back with leaf field %0d, not the right half %0d", name, model_level[top_key], got_record[53:46], right));
        chain_next = 1'b1;
        tree_read(model_level[low_key]);
        if (got_wait != 0)
          fail($sformatf("insert case %s: second READ_LEVEL taken %0d cycles late", name, got_wait));
        if (int'(got_record[53:46]) != right)
          fail($sformatf("insert case %s: level %0d read back with leaf field %0d, not the right half %0d", name, model_level[low_key], got_record[53:46], right));
        got_wait = first_wait;
      end
      6: begin
        right = int'(links_word(leaf)[39:32]);
        follow_key = other_leaf_key(leaf, right);
        if (follow_key < 0) begin
          chain_next = 1'b0;
          fail($sformatf("insert case %s: no key in another leaf to find", name));
        end else begin
          tree_find(follow_key);

          // level whose record came back
          if (got_ok && got_record[45:0] != model_record[model_level[follow_key]]) begin
            owner = -1;
            foreach (model_record[l])
              if (model_record[l] == got_record[45:0])
                owner = l;
            fail($sformatf("insert case %s: find of %h answered the record of level %0d, not of its level %0d (moved levels %0d and %0d)",
                           name, follow_key, owner, model_level[follow_key], model_level[low_key], model_level[top_key]));
          end
        end
      end
      default: ;
    endcase
    if (follow != 0 && got_wait != expect_wait)
      fail($sformatf("insert case %s: request offered %0d cycles after its response taken %0d cycles late, not %0d", name, int'(late), got_wait, expect_wait));
    if (cycles != expect_cycles)
      fail($sformatf("insert case %s: %0d splits after a walk of %0d nodes took %0d cycles, not %0d", name, splits, walk, cycles, expect_cycles));
    if (follow != 3) begin
      expect_nodes = tree_nodes;
      settled_check();
      if ((follow == 1 || follow == 4) && tree_nodes != expect_nodes)
        fail($sformatf("insert case %s: %0d nodes after it, not %0d", name, tree_nodes, expect_nodes));
    end
    $display("insert: %s, walk %0d, %0d splits, node mark %0d, %0d cycles, next request %0d cycles late", name, walk, splits, mark, cycles, got_wait);
  endtask

  // posted level writes beside searches: each offered from a random cycle of a FIND's walk, or while
  // the unit is idle, for the level that the FIND hits or for another; every record is read back
  task automatic posted_write_cases();
    int key;
    int level;
    int delay;
    int hits;
    logic [63:0] value;
    phase = "posted level writes";
    reset_unit();
    for (int book = 31; book >= 0; book--)
      for (int price = 7; price >= 0; price--)
        tree_insert(make_key(book, 16'h8000 + 2 * price));
    for (int book = 0; book < 32; book++)
      tree_delete(model_level[make_key(book, 16'h8000 + 2 * pick(8))]);
    hits = 0;
    for (int i = 0; i < 3000; i++) begin
      key = (pick(4) == 0) ? fresh_key(16) : model_key[live_level(pick(model_level.size()))];
      level = (model_level.exists(key) && pick(2) == 0) ? model_level[key] : live_level(pick(model_level.size()));
      delay = pick(8);
      fork
        tree_find(key);
        begin
          repeat (delay) @(negedge clk);
          #2;
          level_write_index = 8'(level);
          level_write_record = 46'(next_random());
          level_write_valid = 1'b1;
        end
      join
      hits += int'(got_ok);
      while (level_write_valid)
        @(negedge clk);
      if (pick(16) == 0)
        read_all();
    end
    read_all();

    // a search right after an INSERT that split, while the moved levels' leaf fields are written
    reset_unit();
    for (int i = 0; i < 150; i++)
      tree_insert(fresh_key(4096));
    for (int i = 0; i < 300; i++) begin
      if (model_level.size() > 200) begin
        for (int d = 0; d < 40; d++)
          tree_delete(live_level(pick(model_level.size())));
        drain_thin();
      end
      find_split_key("split before a search with a posted write", 1, -1, pick(32));
      if (split_key_found < 0)
        break;
      value = next_random();
      value[57] = 1'b0;
      request(OP_INSERT, 21'(split_key_found), 8'd0, value);
      if (!got_ok)
        fail($sformatf("posted write case: insert %h refused", split_key_found));
      else
        model_insert(split_key_found, int'(got_level), value[45:0]);
      resync_shape();
      key = model_key[live_level(pick(model_level.size()))];
      level = live_level(pick(model_level.size()));
      delay = pick(4);
      chain_next = 1'b1;
      fork
        tree_find(key);
        begin
          repeat (delay) @(negedge clk);
          #2;
          level_write_index = 8'(level);
          level_write_record = 46'(next_random());
          level_write_valid = 1'b1;
        end
      join
      while (level_write_valid)
        @(negedge clk);
      resync_shape();
    end
    read_all();
    settled_check();
    $display("posted level writes: %0d taken, %0d of them in a search's walk, %0d searches hit", posted_writes, posted_in_walk, hits);
    if (posted_writes < 3000 || posted_in_walk == 0)
      fail($sformatf("posted level writes: %0d taken, %0d in a walk", posted_writes, posted_in_walk));
  endtask

  task automatic walk_parent_cases();
    int key;
    phase = "INSERT with the parent from its walk";

    // height 2 from the root copy: the parent is the copy, so the old count and no refusal
    reset_unit();
    while (tree_height < 2)
      tree_insert(book_key(7));
    find_split_key("leaf split from the root copy", 1, 1, 7);
    if (split_key_found >= 0)
      split_then("leaf split from the root copy, READ_LEVEL next", split_key_found, 1'b0, 1, 0);

    // levels from the free list: filled to 256, then thinned
    reset_unit();
    fill_to_full(4096);
    while (model_level.size() > 150)
      tree_delete(live_level(pick(model_level.size())));
    for (int i = 0; i < 20; i++)
      tree_insert(book_key(7));
    if (tree_height < 3 || int'(dut.level_mark) != 256)
      fail($sformatf("insert cases: height %0d and level mark %0d, 3 or more and 256 wanted", tree_height, dut.level_mark));

    find_split_key("leaf split, READ_LEVEL next", 1, -1, 7);
    if (split_key_found >= 0)
      split_then("leaf split, READ_LEVEL of the last moved level next", split_key_found, 1'b0, 1, 2);
    find_split_key("leaf split, DELETE next", 1, -1, 7);
    if (split_key_found >= 0)
      split_then("leaf split, DELETE next", split_key_found, 1'b0, 2, 2);
    find_split_key("leaf split, FIND next", 1, -1, 7);
    if (split_key_found >= 0) begin
      split_then("leaf split, FIND next", split_key_found, 1'b0, 3, 0);

      // that FIND read the level free word in its walk, so the INSERT of its key is one cycle
      key = follow_key;
      insert_chain(key);
      if (ic_splits != 0)
        fail("bench error: the key of the FIND after a split lies in a full leaf");
      tree_insert(key);
      if (got_cycles != 1)
        fail($sformatf("insert case: insert after a find taken in a split's response cycle took %0d cycles, not 1", got_cycles));
      $display("insert: after a find taken in a split's response cycle, level %0d from the free list, %0d cycles", got_level, got_cycles);
    end

    // right after a FIND of the key: 3 cycles, and the refusal in its response cycle and the one after
    find_split_key("leaf split after a find", 1, -1, 7);
    if (split_key_found >= 0) begin
      tree_find(split_key_found);
      split_then("leaf split right after a find of its key, READ_LEVEL next", split_key_found, 1'b1, 1, 2);
    end

    // a further split: the leaf field is written before the response, so nothing is refused
    find_split_key("leaf and parent split", 2, -1, 7);
    if (split_key_found >= 0)
      split_then("leaf and parent split, READ_LEVEL next", split_key_found, 1'b0, 1, 0);
  endtask

  // a MOVE and whether the unit held its record from the FIND's walk
  function automatic void held_verdict(string name, bit ok, bit held, int cycles);
    if (mv_held != held)
      fail($sformatf("bench error: case %s predicted %s the record held", name, mv_held ? "with" : "without"));
    if (got_ok != ok)
      fail($sformatf("held: %s answered ok %0d, not %0d", name, got_ok, ok));
    if (got_cycles != cycles + mv_hops)
      fail($sformatf("held: %s took %0d cycles, not %0d", name, got_cycles, cycles + mv_hops));
    $display("held: %s, ok %0d, %0d cycles (model %0d)", name, got_ok, got_cycles, mv_cycles);
  endfunction

  task automatic held_case(string name, int same, int best, int successor_kind, int cycles);
    find_move_case(name, 10, 4, same, 0, 0, -1, best, successor_kind);
    if (mt_level < 0)
      return;
    prepared_move(mt_level, mt_key, 3);
    held_verdict(name, 1'b1, 1'b1, cycles);
  endtask

  // the MOVE offered during the FIND's walk, then another request offered in the FIND's answer cycle
  task automatic queue_move(int level, int key, int slot);
    queue_valid = 1'b1;
    queue_op = OP_MOVE;
    queue_key = 21'(key);
    queue_level = 8'(level);
    queue_record = {44'd0, 10'(slot), 10'(slot)};
  endtask

  task automatic held_record_cases();
    int level;
    int other;
    int key;
    int slot;
    logic [63:0] record;
    phase = "MOVE with its record read during the FIND";
    reset_unit();
    for (int i = 0; i < 60; i++)
      tree_insert(book_key(10 + pick(4)));
    while (tree_height < 3)
      tree_insert(book_key(10 + pick(4)));

    // queued behind the FIND, so offered in its walk
    held_case("same leaf, queued", 1, 0, -1, 1);
    held_case("another leaf, queued", 0, 0, -1, 1);
    if (mt_level >= 0 && settle_tail != 2)
      fail($sformatf("held: another leaf, queued left the unit busy %0d cycles after its answer, not 2", settle_tail));
    held_case("same leaf, best level, successor below the new key, queued", 1, 1, 1, 3);
    held_case("another leaf, best level, queued", 0, 1, 4, 7);

    // refused with the record as read: order not alone (held), and behind a FIND that hit (not held)
    find_move_case("refused, order not alone, queued", 10, 4, 1, 0, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      record = next_random();
      record[19:0] = {10'd41, 10'd40};
      tree_write_value(mt_level, record);
      tree_move(mt_level, mt_key, 41, 1'b0, 1'b1);
      held_verdict("refused, order not alone, queued", 1'b0, 1'b1, 1);
    end
    level = live_level(pick(model_level.size()));
    other = -1;
    foreach (model_level[k])
      if ((k >> 16) == (model_key[level] >> 16) && k != model_key[level])
        other = k;
    if (other >= 0) begin
      write_alone(level, 9);
      tree_move(level, other, 9, 1'b0, 1'b1);
      held_verdict("refused behind a find that hit", 1'b0, 1'b0, 2);
    end

    // the record read in the walk, then a READ_LEVEL or a WRITE_LEVEL in the answer cycle drops it
    for (int form = 0; form < 2; form++) begin
      find_move_case("read between", 10, 4, 1, 0, 0, -1, 0, -1);
      if (mt_level < 0)
        continue;
      slot = 100 + form;
      write_alone(mt_level, slot);
      queue_move(mt_level, mt_key, slot);
      tree_find(mt_key);
      if (held_model != mt_level)
        fail("bench error: queued move not held after its find");
      if (form == 0)
        tree_read(mt_level);
      else
        write_alone(mt_level, slot);
      tree_move(mt_level, mt_key, slot);
      held_verdict(form == 0 ? "record read in the walk, READ_LEVEL between" : "record read in the walk, WRITE_LEVEL between", 1'b1, 1'b0, 2);
    end

    // the record read is that of another level
    find_move_case("another level", 10, 4, 1, 0, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      level = -1;
      foreach (model_key[l])
        if (l != mt_level && !is_best(model_key[l]))
          level = l;
      write_alone(mt_level, 60);
      queue_move(level, mt_key, 60);
      tree_find(mt_key);
      tree_move(mt_level, mt_key, 60);
      held_verdict("record read in the walk for another level", 1'b1, 1'b0, 2);
    end

    // offered first in the FIND's answer cycle, after the walk
    find_move_case("offered in the answer cycle", 10, 4, 1, 0, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      write_alone(mt_level, 70);
      tree_find(mt_key);
      chain_next = 1'b1;
      tree_move(mt_level, mt_key, 70);
      held_verdict("offered first in the answer cycle of its find", 1'b1, 1'b0, 2);
    end
    find_move_case("another leaf, offered in the answer cycle", 10, 4, 0, 0, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      write_alone(mt_level, 71);
      tree_find(mt_key);
      chain_next = 1'b1;
      tree_move(mt_level, mt_key, 71);
      held_verdict("another leaf, offered first in the answer cycle of its find", 1'b1, 1'b0, 2);
    end

    // a FIND of one node has no walk cycle over an internal node
    reset_unit();
    while (tree_height < 2)
      tree_insert(book_key(10));
    if (walk_nodes(0) != 1)
      fail($sformatf("bench error: walk of %0d nodes at height 2 from the root copy", walk_nodes(0)));
    find_move_case("walk of one node, queued", 10, 1, 1, 0, 0, -1, 0, -1);
    if (mt_level >= 0) begin
      prepared_move(mt_level, mt_key, 3);
      held_verdict("same leaf, queued behind a find of one node", 1'b1, 1'b0, 2);
    end
  endtask

  // a successor's record read by a DELETE_READ is no held MOVE record: the MOVE of a level offered
  // while the successor is read, then a FIND that reads no record, then the MOVE of that level
  int dm_delete;
  int dm_level;
  int dm_key;

  function automatic bit delete_move_target();
    int found;
    int successor;
    int key;
    int leaf;
    found = 0;
    dm_delete = -1;
    foreach (model_level[deleted]) begin
      successor = deleted;
      if (!model_level.next(successor) || (successor >> 16) != (deleted >> 16))
        continue;
      leaf_info(model_level[deleted]);
      if (info_root || info_count < 4 || info_slot > info_count - 3)
        continue;
      leaf = int'(levels_word(model_level[deleted])[53:46]);

      // a level of the book above the successor, and an absent key of the book in the same leaf
      key = successor;
      if (!model_level.next(key) || (key >> 16) != (successor >> 16) || !leaf_holds(leaf, model_level[key], key))
        continue;
      for (int probe = successor + 1; probe < successor + 1024 && (probe >> 16) == (successor >> 16); probe++) begin
        if (model_level.exists(probe) || walk_to(probe) != leaf)
          continue;
        found++;
        if (pick(found) == 0) begin
          dm_delete = model_level[deleted];
          dm_level = model_level[key];
          dm_key = probe;
        end
        break;
      end
    end
    return dm_delete >= 0;
  endfunction

  task automatic delete_read_move_case(string name, bit accept);
    int tries;
    int slot;
    int successor;
    int every;
    logic [63:0] record;
    tries = 0;
    while (!delete_move_target() && tries < 40) begin
      tree_insert(book_key(24 + pick(2)));
      tries++;
    end
    if (dm_delete < 0) begin
      fail($sformatf("bench error: no tree for the case %s", name));
      return;
    end
    successor = model_key[dm_delete];
    void'(model_level.next(successor));

    // the moved level alone in the slot or not, and the successor the other way round
    slot = 300 + int'(accept);
    record = next_random();
    record[19:0] = accept ? {10'(slot), 10'(slot)} : {10'(slot + 1), 10'(slot)};
    tree_write_value(dm_level, record);
    record = next_random();
    record[19:0] = accept ? {10'(slot + 2), 10'(slot + 2)} : {10'(slot), 10'(slot)};
    tree_write_value(model_level[successor], record);

    // no tree check after the delete, whose wait would let the offered MOVE be taken
    queue_move(dm_level, dm_key, slot);
    every = checks_every;
    checks_every = 1000000;
    tree_delete_read(dm_delete);
    checks_every = every;
    ops_since_check = 0;
    if (!got_ok || !chain_next)
      fail($sformatf("bench error: case %s without a successor or an offer behind the delete", name));
    if (dut.level_mark[8])
      fail($sformatf("bench error: case %s with levels from the free list", name));
    tree_find(dm_key);
    if (got_wait != 0 || got_ok)
      fail($sformatf("bench error: find of case %s taken %0d cycles late, ok %0d", name, got_wait, got_ok));
    chain_next = 1'b1;
    tree_move(dm_level, dm_key, slot);
    held_verdict(name, accept, 1'b0, 2);
  endtask

  task automatic delete_read_move_cases();
    phase = "MOVE after a DELETE_READ and a FIND";
    for (int accept = 0; accept < 2; accept++) begin
      reset_unit();
      for (int i = 0; i < 60; i++)
        tree_insert(book_key(24 + pick(2)));
      delete_read_move_case(accept ? "after a delete read and a find, level alone in the slot"
                                   : "after a delete read and a find, successor alone in the slot", 1'(accept));
    end
  endtask

  // room for the keys that the next case adds in its book
  task automatic make_room();
    while (model_level.size() > 150)
      tree_delete(live_level(pick(model_level.size())));
  endtask

  // a tree whose new nodes all come from the free list: churn at 256 levels until the mark is used up, then thinned
  task automatic node_list_tree();
    int tries;
    reset_unit();
    fill_to_full(4096);
    tries = 0;
    while (dut.node_mark != 9'd256 && tries < 4000) begin
      if (model_level.size() < 256)
        tree_insert(fresh_key(4096));
      else
        tree_delete(live_level(pick(model_level.size())));
      tries++;
    end
    make_room();
    if (dut.node_mark != 9'd256 || tree_height < 3)
      fail($sformatf("insert cases: node mark %0d and height %0d, 256 and 3 or more wanted", dut.node_mark, tree_height));
  endtask

  // a leaf split right after the FIND of its key, whose walk read the parent
  task automatic early_split(string name, int follow, int expect_wait, bit late);
    make_room();
    find_split_key(name, 1, -1, 7);
    if (split_key_found < 0)
      return;
    tree_find(split_key_found);
    if (find_walk < 2)
      fail($sformatf("bench error: insert case %s after a walk of %0d nodes", name, find_walk));
    split_then(name, split_key_found, 1'b1, follow, expect_wait, late);
    if (follow == 3) begin
      tree_insert(follow_key);
      $display("insert: after the find that followed it, %0d cycles, level mark %0d", got_cycles, dut.level_mark);
    end
  endtask

  task automatic early_split_forms(string source);
    early_split({"leaf split right after its find ", source, ", both moved levels read in the response cycle"}, 4, 2, 1'b0);
    early_split({"leaf split right after its find ", source, ", both moved levels read in the cycle after"}, 4, 1, 1'b1);
    early_split({"leaf split right after its find ", source, ", DELETE in the response cycle"}, 2, 2, 1'b0);
    early_split({"leaf split right after its find ", source, ", DELETE in the cycle after"}, 2, 1, 1'b1);
    early_split({"leaf split right after its find ", source, ", FIND in the response cycle"}, 3, 0, 1'b0);
    early_split({"leaf split right after its find ", source, ", FIND in the cycle after"}, 3, 0, 1'b1);
  endtask

  task automatic held_node_cases();
    phase = "INSERT with the node free word held";

    // new nodes at the mark
    reset_unit();
    while (tree_height < 3)
      tree_insert(book_key(7));
    early_split_forms("from the mark");
    if (dut.node_mark == 9'd256)
      fail("bench error: insert cases from the mark reached the end of the mark");

    // new nodes from the free list
    node_list_tree();
    early_split_forms("from the free list");

    // an INSERT that walks reads the free word itself, but only for the new leaf
    make_room();
    find_split_key("leaf split from the free list", 1, -1, 7);
    if (split_key_found >= 0)
      split_then("leaf split from the free list with its own walk, READ_LEVEL next", split_key_found, 1'b0, 1, 2);
    make_room();
    find_split_key("leaf and parent split from the free list", 2, -1, 7);
    if (split_key_found >= 0)
      split_then("leaf and parent split from the free list with its own walk, READ_LEVEL next", split_key_found, 1'b0, 1, 0);
    make_room();
    find_split_key("leaf and parent split after a find, from the free list", 2, -1, 7);
    if (split_key_found >= 0) begin
      tree_find(split_key_found);
      split_then("leaf and parent split right after its find, from the free list", split_key_found, 1'b1, 0, 0);
    end

    // a READ_LEVEL between the FIND and the INSERT drops the kept path, so the INSERT walks
    make_room();
    find_split_key("leaf split after a find and a READ_LEVEL", 1, -1, 7);
    if (split_key_found >= 0) begin
      tree_find(split_key_found);
      tree_read(live_level(pick(model_level.size())));
      split_then("leaf split after its find and a READ_LEVEL, from the free list", split_key_found, 1'b0, 1, 2);
    end
    if (dut.node_mark != 9'd256)
      fail("bench error: insert cases from the free list left the mark");

    // from height 5 an INSERT that walks is taken while the moved levels of a split are written, and
    // reads its level free word in its walk
    reset_unit();
    for (int book = 31; book >= 0; book--)
      for (int price = 7; price >= 0; price--)
        tree_insert(make_key(book, 16'h8000 + 2 * price));
    for (int book = 0; book < 32; book++)
      tree_delete(model_level[make_key(book, 16'h8000)]);
    if (tree_height < 5 || int'(dut.level_mark) != 256)
      fail($sformatf("bench error: descending fill to 256 keys and 32 deletes left height %0d and level mark %0d", tree_height, dut.level_mark));
    for (int late = 0; late < 2; late++) begin
      find_split_key("leaf split on a tall tree", 1, -1, 7);
      if (split_key_found >= 0)
        split_then($sformatf("leaf split at height %0d, INSERT next %s", tree_height, late ? "in the cycle after" : "in the response cycle"),
                   split_key_found, 1'b0, 5, 0, late[0]);
    end
  endtask

  // a key of the tree below the root slot other than the one given, -1 none
  function automatic int slot_key(int slot, int skip);
    int found;
    int chosen;
    found = 0;
    chosen = -1;
    foreach (model_level[k])
      if (k != skip && root_slot(k) == slot) begin
        found++;
        if (pick(found) == 0)
          chosen = k;
      end
    return chosen;
  endfunction

  // an absent key below the root slot, -1 none
  function automatic int slot_gap(int slot);
    foreach (model_level[k])
      if (!model_level.exists(k + 1) && (k + 1) < 32'h200000 && root_slot(k + 1) == slot)
        return k + 1;
    return -1;
  endfunction

  // a FIND whose walk the case expects, and whose count and result tree_find checks against the model
  task automatic copy_find(string name, int key, int walk);
    int slot;
    int height;
    slot = root_slot(key);
    height = tree_height;
    if (key < 0) begin
      fail($sformatf("bench error: no key for the copy case %s", name));
      return;
    end
    if (walk_nodes(key) != walk)
      fail($sformatf("copy case %s: the model walks %0d nodes at height %0d, the case %0d", name, walk_nodes(key), height, walk));
    tree_find(key);
    $display("copies: %s, height %0d, slot %0d, walk %0d, ok %0d, %0d cycles", name, height, slot, walk, got_ok, got_cycles);
  endtask

  // every child copy loaded by a FIND through its slot
  task automatic load_children();
    for (int slot = 0; slot < node_count(int'(dut.root)); slot++)
      tree_find(slot_key(slot, -1));
    for (int slot = 0; slot < node_count(int'(dut.root)); slot++)
      if (!child_valid[slot])
        fail($sformatf("bench error: child copy %0d not valid after a find through it", slot));
  endtask

  // every slot but one after a root write: the first walk from the root copy alone, the next from the child copy
  task automatic slots_after(string name, int skip = -1);
    int key;
    for (int slot = 0; slot < node_count(int'(dut.root)); slot++) begin
      if (slot == skip)
        continue;
      key = slot_key(slot, -1);
      copy_find({name, ", first walk"}, key, tree_height - 1);
      copy_find({name, ", second walk"}, slot_key(slot, key), tree_height - 2);
    end
  endtask

  // an absent key whose insert splits the given number of nodes without a root split, the tree grown until it has one
  int copy_probe;

  task automatic copy_split_key(string name, int splits_below_root);
    int found;
    int tries;
    tries = 0;
    copy_probe = -1;
    while (copy_probe < 0 && tries < 400) begin
      found = 0;
      foreach (model_level[k]) begin
        if (model_level.exists(k + 1) || (k + 1) >= 32'h200000)
          continue;
        insert_chain(k + 1);
        if (!ic_root && ic_splits == tree_height - splits_below_root) begin
          found++;
          if (pick(found) == 0)
            copy_probe = k + 1;
        end
      end
      if (copy_probe < 0) begin
        tree_insert(fresh_key(4096));
        tries++;
      end
    end
    if (copy_probe < 0)
      fail($sformatf("bench error: no key for the copy case %s", name));
  endtask

  // a level whose delete walks, with the root and the root's child on its path written or not, freeing the
  // given number of nodes (any when negative), and below a slot without a valid copy when unloaded; the tree
  // reshaped at the given height until it has one when reshape is set
  int copy_level;

  // one thin leaf rebalanced after 15 idle cycles, followed exactly: nodes, height and copies
  task automatic idle_rebalance(string name);
    int leaf;
    int key;
    int nodes;
    int height;
    int cycles;
    int busy;
    scan_tree();
    if (scan_singles != 1 || node_count(scan_single_leaf) != 1) begin
      fail($sformatf("bench error: %s with %0d thin leaves", name, scan_singles));
      drain_thin();
      return;
    end
    leaf = scan_single_leaf;
    key = int'(keys_word(leaf)[20:0]);
    nodes = scan_nodes;
    height = current_height();
    rebalance_shape(key);
    settle();
    cycles = 0;
    busy = 0;
    while (dut.thin_count != 0 || dut.state != dut.S_IDLE) begin
      @(negedge clk);
      cycles++;
      busy += int'(dut.state != dut.S_IDLE);
      if (cycles > 200) begin
        fail($sformatf("%s: leaf %0d not rebalanced after %0d idle cycles", name, leaf, cycles));
        break;
      end
    end
    child_update(key, height, 1'b1, rs_root_write, rs_child_write, 4);
    check_tree();
    if (tree_nodes != nodes - rs_freed)
      fail($sformatf("%s: rebalance left %0d nodes, not %0d", name, tree_nodes, nodes - rs_freed));
    if (tree_height != height - int'(rs_collapse))
      fail($sformatf("%s: rebalance left height %0d, not %0d", name, tree_height, height - int'(rs_collapse)));
    copy_valid = !rs_collapse && tree_height >= 2;
    kept_valid = 1'b0;
    idle_rebalances++;
    note_cycles(19, height, rs_freed, busy);
  endtask

  // a level in a leaf of two keys below the root, with no thin leaf in the tree, whose delete leaves a leaf
  // whose rebalance has the given shape
  task automatic copy_delete_level(string name, bit root_write, bit child_write, int freed, bit unloaded, int height,
                                   bit reshape);
    int found;
    int tries;
    tries = 0;
    copy_level = -1;
    while (copy_level < 0 && tries < 400) begin
      found = 0;
      foreach (model_key[l]) begin
        leaf_info(l);
        if (info_root || info_count != 2)
          continue;
        rebalance_shape(model_key[l]);
        if (rs_root_write == root_write && rs_child_write == child_write && !rs_collapse
            && (freed < 0 || rs_freed == freed) && !(unloaded && child_valid[root_slot(model_key[l])])) begin
          found++;
          if (pick(found) == 0)
            copy_level = l;
        end
      end
      if (copy_level >= 0 || !reshape)
        break;
      if (tree_height > height || (tree_height == height && pick(3) != 0)) begin
        tree_delete(live_level(pick(model_level.size())));
        if (dut.thin_count != 0)
          drain_thin();
      end else begin
        tree_insert(fresh_key(4096));
      end
      tries++;
    end
    if (copy_level < 0 && reshape)
      fail($sformatf("bench error: no level for the copy case %s", name));
  endtask

  // an insert that splits up to the root's child and so writes the root
  task automatic root_insert(string name);
    copy_split_key(name, 1);
    if (copy_probe < 0)
      return;
    tree_insert(copy_probe);
    for (int i = 0; i < 4; i++)
      if (child_valid[i])
        fail($sformatf("bench error: child copy %0d valid after %s", i, name));
  endtask

  // a move to another leaf that leaves its old leaf with one key, from a slot other than the new key's
  function automatic bit defer_move_target();
    int found;
    int old_key;
    int key;
    found = 0;
    mt_level = -1;
    foreach (model_key[level]) begin
      old_key = model_key[level];
      leaf_info(level);
      if (is_best(old_key) || info_count != 2 || info_root)
        continue;
      foreach (model_level[k]) begin
        key = k + 1;
        if ((key >> 16) != (old_key >> 16) || model_level.exists(key) || root_slot(key) == root_slot(old_key))
          continue;
        leaf_info(level);
        if (move_fits(level, key, 0, 1, 0, -1, -1)) begin
          found++;
          if (pick(found) == 0) begin
            mt_level = level;
            mt_key = key;
          end
        end
      end
    end
    return mt_level >= 0;
  endfunction

  task automatic grow_to(int height);
    while (tree_height < height)
      tree_insert(fresh_key(4096));
  endtask

  // deletes until a root collapse lowers the tree to the given height
  task automatic shrink_to(int height);
    while (tree_height > height) begin
      tree_delete(live_level(pick(model_level.size())));
      if (scan_thin_count() != 0)
        idle_rebalance("shrink");
    end
    if (copy_valid)
      fail("bench error: root copy valid after a root collapse");
  endtask

  // a delete whose rebalance writes the root's child on its path and not the root, with the other copies
  // valid: the first walk through its slot reads the child again and the next one starts from the copy
  task automatic delete_child_write(string name, int freed);
    int slot;
    int key;
    int node;
    copy_delete_level(name, 1'b0, 1'b1, freed, 1'b0, 4, 1'b1);
    if (copy_level < 0)
      return;
    load_children();
    key = model_key[copy_level];
    slot = root_slot(key);
    void'(walk_to(key));
    node = walk_path[1];
    tree_delete(copy_level);
    idle_rebalance(name);
    if (child_valid[slot] || int'(links_word(int'(dut.root))[8*slot +: 8]) != node)
      fail($sformatf("bench error: %s left copy %0d valid or moved the root's child", name, slot));
    $display("copies: rebalance with a %s, %0d nodes freed", name, rs_freed);
    for (int i = 0; i < node_count(int'(dut.root)); i++)
      if (i != slot)
        copy_find({"another slot after a ", name}, slot_key(i, -1), tree_height - 2);
    key = slot_key(slot, -1);
    copy_find({"first walk after a ", name}, key, tree_height - 1);
    copy_find({"second walk after a ", name}, slot_key(slot, key), tree_height - 2);
  endtask

  task automatic child_copy_cases();
    int key;
    int other;
    int slot;
    int node;
    int key_slot;
    int added;
    int loaded;
    bit kept;
    logic [127:0] before_keys;
    logic [63:0] before_links;
    phase = "child copies";
    reset_unit();

    // a root split to height 4 leaves no child copy valid
    grow_to(4);
    for (int i = 0; i < 4; i++)
      if (child_valid[i])
        fail($sformatf("bench error: child copy %0d valid after the root split", i));
    key = slot_key(0, -1);
    copy_find("slot without a valid copy", key, tree_height - 1);
    copy_find("the same slot, now from its copy", slot_key(0, key), tree_height - 2);
    copy_find("absent key from the copy", slot_gap(0), tree_height - 2);
    copy_find("another slot without a valid copy", slot_key(1, -1), tree_height - 1);
    copy_find("that slot again", slot_key(1, -1), tree_height - 2);

    // a split below a valid copy writes the root's child, which clears that copy alone
    copy_split_key("split under the root's child", 2);
    if (copy_probe >= 0) begin
      key = copy_probe;
      key_slot = root_slot(key);
      insert_chain(key);
      node = walk_path[1];
      before_keys = keys_word(node);
      before_links = links_word(node);
      load_children();
      tree_insert(key);
      if (insert_walk != tree_height - 2)
        fail($sformatf("copy case split under the root's child: insert walked %0d nodes at height %0d, not from the child copy", insert_walk, tree_height));
      if (keys_word(node) == before_keys || int'(links_word(int'(dut.root))[8*key_slot +: 8]) != node)
        fail("bench error: the split did not write the root's child in place");
      if (child_valid[key_slot])
        fail($sformatf("bench error: child copy %0d valid after a write of its node", key_slot));
      $display("copies: split of %0d nodes under the root's child %0d, %0d cycles", ic_splits, node, got_cycles);
      for (int i = 0; i < node_count(int'(dut.root)); i++)
        if (i != key_slot)
          copy_find("another slot after a write of the root's child", slot_key(i, -1), tree_height - 2);

      // the first walk through the slot reads the child again, below the entry that the split added, which a
      // stale copy would miss, and loads the copy for the walks after it
      added = -1;
      for (int i = 0; i < node_count(node); i++) begin
        added = node_child(node, i);
        for (int j = 0; j < 4; j++)
          if (int'(before_links[8*j +: 8]) == added)
            added = -1;
        if (added >= 0)
          break;
      end
      other = -1;
      foreach (model_level[k])
        if (root_slot(k) == key_slot && walk_to(k) >= 0 && walk_path[2] == added)
          other = k;
      copy_find("key below the new entry of the written child", other, tree_height - 1);
      foreach (model_level[k])
        if (root_slot(k) == key_slot)
          copy_find("key under the written child", k, tree_height - 2);
      copy_find("absent key under the written child", slot_gap(key_slot), tree_height - 2);
      other = fresh_key(4096);
      while (root_slot(other) != key_slot)
        other = fresh_key(4096);
      tree_insert(other);
      if (insert_walk != tree_height - 2)
        fail($sformatf("copy case insert under the written child walked %0d nodes at height %0d", insert_walk, tree_height));
    end

    // splits up to the root's child insert into the root, which clears every copy
    copy_split_key("split into the root", 1);
    if (copy_probe >= 0) begin
      load_children();
      key = copy_probe;
      before_keys = keys_word(int'(dut.root));
      tree_insert(key);
      if (keys_word(int'(dut.root)) == before_keys)
        fail("bench error: the split into the root did not write it");
      $display("copies: split into the root, walk %0d, %0d cycles", insert_walk, got_cycles);
      slots_after("after a split into the root");
    end

    // a merge or borrow that rewrites the root clears every copy
    copy_delete_level("rebalance into the root", 1'b1, 1'b0, -1, 1'b0, 4, 1'b1);
    if (copy_level >= 0) begin
      load_children();
      before_keys = keys_word(int'(dut.root));
      tree_delete(copy_level);
      idle_rebalance("rebalance into the root");
      if (keys_word(int'(dut.root)) == before_keys)
        fail("bench error: the rebalance into the root did not write it");
      $display("copies: rebalance that rewrote the root, %0d nodes freed", rs_freed);
      slots_after("after a rebalance into the root");
    end

    // a rebalance walk below the root copy loads the copy of its slot
    copy_level = -1;
    for (int tries = 0; tries < 20 && copy_level < 0; tries++) begin
      root_insert("a split into the root before a rebalance walk");
      copy_delete_level("rebalance walk", 1'b0, 1'b0, -1, 1'b1, 4, 1'b0);
    end
    if (copy_level < 0) begin
      fail("bench error: no level for the copy case rebalance walk");
    end else begin
      slot = root_slot(model_key[copy_level]);
      tree_delete(copy_level);
      idle_rebalance("rebalance walk");
      copy_find("slot of a rebalance walk", slot_key(slot, -1), tree_height - 2);
      slots_after("after a rebalance walk", slot);
    end

    // a rebalance that writes the root's child and not the root, by a borrow under it and by a merge that
    // frees a node under it, loads the copy in its walk and then clears it
    delete_child_write("borrow under the root's child", 1);
    delete_child_write("merge under the root's child", 2);

    // a root collapse clears the root copy, so the next walk reads the root and loads the child copy
    grow_to(5);
    shrink_to(4);
    key = slot_key(0, -1);
    copy_find("first walk after a collapse to height 4", key, tree_height);
    copy_find("second walk after the collapse", slot_key(0, key), tree_height - 2);
    copy_find("another slot after the collapse", slot_key(1, -1), tree_height - 1);

    // the same with a DELETE walk first
    copy_level = -1;
    for (int tries = 0; tries < 20 && copy_level < 0; tries++) begin
      grow_to(5);
      shrink_to(4);
      copy_delete_level("rebalance walk after a collapse", 1'b0, 1'b0, -1, 1'b1, 4, 1'b0);
    end
    if (copy_level < 0) begin
      fail("bench error: no level for the copy case rebalance walk after a collapse");
    end else begin
      slot = root_slot(model_key[copy_level]);
      tree_delete(copy_level);
      idle_rebalance("rebalance walk after a collapse");
      copy_find("walk after a rebalance walk that followed a collapse", slot_key(slot, -1), tree_height - 2);
      copy_find("another slot after that rebalance walk", slot_key(slot == 0 ? 1 : 0, -1), tree_height - 1);
    end

    // regrowth: the root split that gives height 5 clears the copies again
    grow_to(5);
    slots_after("after regrowth to height 5");

    // down to height 3, where no copy is used, and up to 4 again
    shrink_to(3);
    key = slot_key(0, -1);
    copy_find("first walk after a collapse to height 3", key, 3);
    copy_find("second walk at height 3", slot_key(0, key), 2);
    grow_to(4);
    slots_after("after regrowth to height 4");

    // the walk of a deferred rebalance loads the copy of its slot, on a tree of one book so that a move can
    // change the root slot. A rebalance that writes the root's child clears the copy again, so the case
    // needs one that stops below it
    reset_unit();
    while (tree_height < 4)
      tree_insert(book_key(20));
    kept = 1'b0;
    for (int tries = 0; tries < 20 && !kept; tries++) begin
      if (tries != 0)
        root_insert("a split into the root before a deferred rebalance");
      if (!defer_move_target())
        continue;
      before_keys = keys_word(int'(levels_word(mt_level)[53:46]));
      key = (int'(before_keys[20:0]) == model_key[mt_level]) ? int'(before_keys[41:21]) : int'(before_keys[20:0]);
      loaded = child_loads[4];
      prepared_move(mt_level, mt_key);
      if (scan_thin_count() != 0)
        idle_rebalance("rebalance after a move");
      slot = root_slot(key);
      kept = child_loads[4] != loaded && child_valid[slot];
    end
    if (!kept)
      fail("bench error: no deferred rebalance walk loaded a child copy that stayed valid");
    else
      copy_find("slot of a deferred rebalance walk", slot_key(slot, -1), tree_height - 2);
    settled_check();
    find_all();
  endtask

  // a tree of one book grown to height 3 with its top leaf full, then deleted from the bottom until the root
  // collapses. Bottom deletes rebalance only the leftmost leaves, so the top leaf stays full, and the collapse
  // leaves the root copy invalid at leaf depth 1
  task automatic collapsed_tree(int book);
    int top;
    int key;
    reset_unit();
    while (tree_height < 3)
      tree_insert(book_key(book));

    // top leaf filled
    void'(model_level.last(top));
    while (node_count(walk_to(top)) < 4) begin
      top++;
      tree_insert(top);
    end

    // deletes from the bottom
    while (tree_height > 2 && model_level.size() != 0) begin
      void'(model_level.first(key));
      tree_delete(model_level[key]);
      if (scan_thin_count() != 0)
        idle_rebalance("collapse to height 2");
    end
  endtask

  // a leaf split by the INSERT's own walk and one right after a FIND of its key, each with a FIND of a key in
  // another leaf offered in the INSERT's answer cycle
  task automatic split_find_pair(string name, int book, int height, int expect_wait);
    find_split_key(name, 1, -1, book);
    if (split_key_found >= 0) begin
      if (tree_height != height)
        fail($sformatf("bench error: split case %s at height %0d, not %0d", name, tree_height, height));
      split_then({name, ", own walk"}, split_key_found, 1'b0, 6, expect_wait);
    end
    find_split_key(name, 1, -1, book);
    if (split_key_found >= 0) begin
      if (tree_height != height)
        fail($sformatf("bench error: split case %s at height %0d, not %0d", name, tree_height, height));
      tree_find(split_key_found);
      split_then({name, ", after its find"}, split_key_found, 1'b1, 6, expect_wait);
    end
  endtask

  task automatic split_find_cases();
    int key;
    phase = "FIND in the answer cycle of a split";

    // after a collapse to height 2 the INSERT or its FIND reads the root, so it holds the parent and writes
    // the left half early. The second moved level is then written in the cycle after the answer, when a
    // FIND from the root copy reads its record, so that FIND waits one cycle
    for (int after_find = 0; after_find < 2; after_find++) begin
      collapsed_tree(9);
      void'(model_level.last(key));
      key++;
      insert_chain(key);
      if (tree_height != 2 || dut.root_copy_valid || dut.leaf_depth != 3'd1 || ic_splits != 1 || ic_root) begin
        fail($sformatf("bench error: collapsed tree of height %0d, root copy %0d, leaf depth %0d, %0d splits for %h",
                       tree_height, dut.root_copy_valid, dut.leaf_depth, ic_splits, key));
        continue;
      end
      if (after_find) begin
        tree_find(key);
        if (find_walk != 2 || !dut.root_copy_valid)
          fail($sformatf("bench error: find of %h on the collapsed tree walked %0d nodes", key, find_walk));
        split_then("leaf split after a collapse, after its find", key, 1'b1, 6, 1);
      end else begin
        split_then("leaf split after a collapse, own walk", key, 1'b0, 6, 1);
      end
    end

    // the same followers with the root copy valid at height 2, and at heights 3 and 4, are taken at once
    reset_unit();
    for (int height = 2; height <= 4; height++) begin
      while (tree_height < height)
        tree_insert(book_key(9));
      if (height == 2 && !dut.root_copy_valid)
        fail("bench error: root copy invalid at height 2 after growth");
      split_find_pair($sformatf("leaf split at height %0d", height), 9, height, 0);
    end
  endtask

  // leaves in key order
  int chain [$];

  function automatic void leaf_chain();
    int node;
    logic [63:0] lw;
    chain.delete();
    if (!dut.root_valid)
      return;
    node = int'(dut.root);
    for (int depth = 0; depth < 8 && !keys_word(node)[87]; depth++)
      node = node_child(node, 0);
    chain.push_back(node);
    lw = links_word(node);
    while (lw[48] && chain.size() < 256) begin
      node = int'(lw[39:32]);
      chain.push_back(node);
      lw = links_word(node);
    end
  endfunction

  // absent candidate keys
  int candidates [$];

  function automatic void gather_candidates();
    logic [127:0] kw;
    int key;
    int lower;
    candidates.delete();
    lower = -1;
    foreach (model_level[k]) begin
      if (lower < 0)
        candidates.push_back(k - 64);
      else if (k - lower >= 4)
        candidates.push_back(lower + (k - lower) / 2);
      lower = k;
    end
    if (lower >= 0)
      candidates.push_back(lower + 64);
    leaf_chain();
    foreach (chain[n]) begin
      kw = keys_word(chain[n]);
      for (int i = 0; i < int'(kw[86:84]) && i < 4; i++) begin
        key = int'(kw[21*i +: 21]);
        candidates.push_back(key - 1);
        candidates.push_back(key + 1);
      end
      if (kw[86:84] == 3'd0) begin
        key = int'(kw[20:0]);
        candidates.push_back(key);
        candidates.push_back(key + 1);
      end
    end
  endfunction

  function automatic bit usable(int key);
    return key >= 0 && key < 32'h200000 && !model_level.exists(key);
  endfunction

  // absent key of a leaf (any when negative), -1 none
  function automatic int leaf_key(int leaf, bit room);
    int found;
    int chosen;
    int target;
    int lowest;
    int highest;
    logic [127:0] kw;
    found = 0;
    chosen = -1;

    // probe around a given leaf
    if (leaf >= 0) begin
      kw = keys_word(leaf);
      if (room && kw[86:84] >= 3'd4)
        return -1;
      lowest = int'(kw[20:0]);
      highest = (kw[86:84] == 3'd0) ? lowest : int'(kw[21*(int'(kw[86:84]) - 1) +: 21]);
      for (int key = lowest - 64; key <= highest + 64; key++)
        if (usable(key) && walk_to(key) == leaf) begin
          found++;
          if (pick(found) == 0)
            chosen = key;
        end
      return chosen;
    end
    gather_candidates();
    foreach (candidates[i]) begin
      if (!usable(candidates[i]))
        continue;
      target = walk_to(candidates[i]);
      if (room && node_count(target) >= 4)
        continue;
      found++;
      if (pick(found) == 0)
        chosen = candidates[i];
    end
    return chosen;
  endfunction

  // split key, its leaf filled first
  int case_key;

  task automatic fill_split_key();
    int leaf;
    int fill;
    case_key = -1;
    for (int tries = 0; tries < 40 && case_key < 0; tries++) begin
      fill = leaf_key(-1, 1'b0);
      if (fill < 0)
        break;
      leaf = walk_to(fill);
      if (tries < 20 && walk_path.size() >= 2 && node_count(walk_path[walk_path.size() - 2]) == 4)
        continue;
      if (node_count(leaf) == 4) begin
        case_key = fill;
        break;
      end
      while (fill >= 0 && node_count(leaf) < 4) begin
        tree_insert(fill);
        fill = leaf_key(leaf, 1'b1);
      end
      if (node_count(leaf) == 4)
        case_key = leaf_key(leaf, 1'b0);
    end
  endtask

  // INSERT with bit 57, then 1 FIND, 2 DELETE_READ of its level, 3 DELETE in its leaf, 4 DELETE in another leaf,
  // 5 READ_LEVEL of its level or 6 INSERT. A queued follower is offered from the answer and taken as the work ends
  task automatic answer_case(string name, int key, int follow, bit queued);
    int leaf;
    int level;
    int other;
    int other_key;
    int height;
    int busy;
    bit split;
    bit kept;
    logic [2:0] op;
    if (key < 0) begin
      fail($sformatf("bench error: no key for the case %s", name));
      return;
    end
    height = tree_height;
    leaf = walk_to(key);
    insert_chain(key);
    split = ic_splits != 0;
    level = (level_mark_model < 256) ? level_mark_model : level_free[0];
    other = -1;
    other_key = -1;
    if (follow == 3 && node_count(leaf) != 0)
      other = node_child(leaf, 0);
    if (follow == 4)
      foreach (model_key[l])
        if (int'(levels_word(l)[53:46]) != leaf)
          other = l;
    if (follow == 6)
      for (int tries = 0; tries < 8 && (other_key < 0 || other_key == key); tries++)
        other_key = leaf_key(-1, 1'b1);
    if (((follow == 3 || follow == 4) && other < 0) || (follow == 6 && (other_key < 0 || other_key == key))) begin
      fail($sformatf("bench error: no other level or key for the case %s", name));
      return;
    end
    op = (follow == 1) ? OP_FIND : (follow == 2) ? OP_DELETE_READ : (follow == 5) ? OP_READ : (follow == 6) ? OP_INSERT : OP_DELETE;
    if (queued && follow != 0) begin
      queue_valid = 1'b1;
      queue_op = op;
      queue_key = 21'((follow == 6) ? other_key : key);
      queue_level = 8'((follow == 3 || follow == 4) ? other : level);
      queue_record = {6'd0, 1'(follow == 6), 57'd0};
    end
    insert_bits = 2;
    tree_insert(key);
    busy = insert_end;
    if (!insert_answered)
      fail($sformatf("bench error: case %s not answered as taken", name));
    if (!model_level.exists(key)) begin
      fail($sformatf("case %s: insert of %h not accepted", name, key));
      queue_valid = 1'b0;
      if (chain_next) begin
        chain_next = 1'b0;
        req_valid = 1'b0;
      end
      settled_check();
      return;
    end
    case (follow)
      1: begin
        tree_find(key);
        settled_check();
      end
      2: tree_delete_read(model_level[key]);
      3, 4: tree_delete(other);
      5: begin
        tree_read(model_level[key]);
        settled_check();
      end
      6: begin
        insert_bits = 2;
        tree_insert(other_key);
        if (!take_waited)
          fail($sformatf("bench error: case %s, the second INSERT did not wait", name));
      end
      default: ;
    endcase
    kept = (follow == 2 || follow == 3) && !split;
    if (follow >= 2 && follow <= 4 && delete_kept != kept)
      fail($sformatf("bench error: case %s, delete %s the kept leaf", name, delete_kept ? "from" : "not from"));
    $display("answer: %s at height %0d, %0d splits, level %0d, busy %0d cycles; op %0d %s, ok %0d, %0d cycles, %0d late",
             name, height, ic_splits, level, busy, op, queued ? "queued" : "after the pause", got_ok, got_cycles, got_wait);
  endtask

  // empty root leaf
  task automatic empty_root_leaf();
    int keys [5];
    while (model_level.size() != 0)
      tree_delete(live_level(pick(model_level.size())));
    drain_thin();
    if (!dut.root_valid) begin
      for (int i = 0; i < 5; i++) begin
        keys[i] = make_key(13, 16'h100 + 16 * i);
        tree_insert(keys[i]);
      end
      if (tree_height != 2)
        fail($sformatf("bench error: five keys at height %0d", tree_height));

      // the left leaf from the bottom and the right one from the top, so that no delete passes an empty leaf
      for (int i = 0; i < 3; i++)
        tree_delete(model_level[keys[i]]);
      for (int i = 4; i >= 3; i--)
        tree_delete(model_level[keys[i]]);
      drain_thin();
    end
    if (!dut.root_valid || !keys_word(int'(dut.root))[87] || node_count(int'(dut.root)) != 0)
      fail("bench error: no empty root leaf");
  endtask

  // followers at one height
  task automatic answer_height(string source);
    answer_case({source, ", FIND of its key"}, leaf_key(-1, 1'b1), 1, 1'b1);
    answer_case({source, ", DELETE_READ of its level"}, leaf_key(-1, 1'b1), 2, 1'b1);
    answer_case({source, ", DELETE_READ of its level after the pause"}, leaf_key(-1, 1'b1), 2, 1'b0);
    answer_case({source, ", DELETE of another level of the leaf"}, leaf_key(-1, 1'b1), 3, 1'b0);
    answer_case({source, ", DELETE of another level of the leaf, queued"}, leaf_key(-1, 1'b1), 3, 1'b1);
    answer_case({source, ", DELETE in another leaf"}, leaf_key(-1, 1'b1), 4, 1'b1);
    answer_case({source, ", READ_LEVEL of its level"}, leaf_key(-1, 1'b1), 5, 1'b1);
    fill_split_key();
    answer_case({source, ", split, FIND of its key"}, case_key, 1, 1'b1);
    fill_split_key();
    answer_case({source, ", split, READ_LEVEL of its level"}, case_key, 5, 1'b1);
    fill_split_key();
    answer_case({source, ", split, DELETE_READ of its level"}, case_key, 2, 1'b0);
    fill_split_key();
    answer_case({source, ", split, DELETE of another level of the leaf"}, case_key, 3, 1'b1);
  endtask

  // heights 1 to 5
  task automatic answer_heights(string source);
    int key;
    int price;
    empty_root_leaf();
    key = make_key(13, 16'h4000);
    answer_case({source, ", only key of an empty root leaf, DELETE_READ"}, key, 2, 1'b1);
    if (dut.root_valid || got_ok || got_cycles != 2)
      fail($sformatf("%s: delete read of the only key of an empty root leaf answered ok %0d in %0d cycles, root %0d",
                     source, got_ok, got_cycles, dut.root_valid));

    // empty tree
    insert_bits = 2;
    tree_insert(key);
    if (insert_answered || got_cycles == 1)
      fail($sformatf("%s: insert into an empty tree answered in %0d cycles", source, got_cycles));
    tree_delete_read(model_level[key]);
    if (delete_kept || got_cycles != 4 || dut.root_valid)
      fail($sformatf("%s: delete read of the only key of a new tree took %0d cycles, root %0d", source, got_cycles, dut.root_valid));
    $display("answer: %s, only key of a new tree, delete read in %0d cycles", source, got_cycles);

    // height 1, keys 64 apart to leave room
    tree_insert(make_key(13, 16'h4000));
    answer_case({source, ", height 1, FIND of its key"}, make_key(13, 16'h4080), 1, 1'b1);
    answer_case({source, ", height 1, DELETE_READ, successor in the leaf"}, make_key(13, 16'h4040), 2, 1'b1);
    answer_case({source, ", height 1, DELETE_READ, last key of the tree"}, make_key(13, 16'h40c0), 2, 1'b0);
    answer_case({source, ", height 1, DELETE of another level"}, make_key(13, 16'h4040), 3, 1'b1);
    tree_insert(make_key(13, 16'h40c0));
    tree_insert(make_key(13, 16'h4100));
    if (tree_height != 1 || node_count(int'(dut.root)) != 4)
      fail($sformatf("bench error: root leaf of %0d keys at height %0d", node_count(int'(dut.root)), tree_height));
    answer_case({source, ", height 1, root split, DELETE of another level"}, make_key(13, 16'h4140), 3, 1'b1);

    // heights 2 to 5
    price = 16'h3fc0;
    for (int height = 2; height <= 5; height++) begin
      while (tree_height < height) begin
        if (!model_level.exists(make_key(13, price)))
          tree_insert(make_key(13, price));
        price -= 64;
      end
      if (tree_height != height)
        fail($sformatf("bench error: %s cases at height %0d, not %0d", source, tree_height, height));
      answer_height(source);
    end
  endtask

  // key for a kept-leaf DELETE_READ: 0 successor in the leaf, 1 in the next leaf, 2 and 3 after one and two empty
  // leaves, 4 last key, 5 last key before empty leaves, 6 into an empty leaf
  int shape_key;

  function automatic bit kept_read_key(int kind);
    int found;
    int leaf;
    int count;
    int pos;
    int empties;
    bit more;
    bit last;
    bit fits;
    logic [127:0] kw;
    logic [63:0] lw;
    found = 0;
    shape_key = -1;
    gather_candidates();
    foreach (candidates[i]) begin
      if (!usable(candidates[i]))
        continue;
      leaf = walk_to(candidates[i]);
      kw = keys_word(leaf);
      count = int'(kw[86:84]);
      if (count >= 4)
        continue;
      pos = 0;
      for (int j = 0; j < count; j++)
        if (int'(kw[21*j +: 21]) < candidates[i])
          pos++;
      last = pos == count;
      empties = 0;
      lw = links_word(leaf);
      while (lw[48] && node_count(int'(lw[39:32])) == 0 && empties < 256) begin
        empties++;
        lw = links_word(int'(lw[39:32]));
      end
      more = lw[48];
      case (kind)
        0: fits = !last;
        1: fits = last && empties == 0 && more;
        2: fits = last && empties == 1 && more;
        3: fits = last && empties == 2 && more;
        4: fits = last && empties == 0 && !more;
        5: fits = last && empties != 0 && !more;
        default: fits = count == 0 && leaf != int'(dut.root) && empties == 0 && more;
      endcase
      if (fits) begin
        found++;
        if (pick(found) == 0)
          shape_key = candidates[i];
      end
    end
    return shape_key >= 0;
  endfunction

  task automatic kept_read_case(string name, int kind, bit queued);
    int tries;
    int leaf;
    tries = 0;
    while (!kept_read_key(kind) && tries < 400) begin
      if (kind == 5 && model_level.size() > 8)
        tree_delete(largest_level());
      else if (model_level.size() < 24 || (model_level.size() < 160 && pick(2) == 0))
        tree_insert(fresh_key(64));
      else
        tree_delete(live_level(pick(model_level.size())));
      tries++;
    end
    if (shape_key < 0) begin
      fail($sformatf("bench error: no key for the case %s", name));
      return;
    end
    leaf = walk_to(shape_key);
    answer_case(name, shape_key, 2, queued);
    if ((kind == 2 && dc_empty != 1) || (kind == 3 && dc_empty != 2) || (kind == 5 && dc_empty == 0) || (kind < 2 && dc_empty != 0))
      fail($sformatf("bench error: case %s passed %0d empty leaves", name, dc_empty));
    if (kind == 6 && (node_count(leaf) != 0 || int'(keys_word(leaf)[20:0]) != shape_key))
      fail($sformatf("case %s: leaf %0d holds %0d keys and keeps %h in slot 0, not %h", name, leaf, node_count(leaf),
                     keys_word(leaf)[20:0], shape_key));
  endtask

  // leaf and the sibling its rebalance takes
  int pair_leaf;
  int pair_sibling;
  bit pair_left;

  function automatic bit sibling_pair(int least, int most, int sibling_least, int sibling_most, bit sibling_key);
    int found;
    int count;
    int sibling;
    int pos;
    found = 0;
    pair_leaf = -1;
    leaf_chain();
    foreach (chain[n]) begin
      count = node_count(chain[n]);
      if (chain[n] == int'(dut.root) || count < least || count > most || count == 0)
        continue;
      void'(walk_to(int'(keys_word(chain[n])[20:0])));
      pos = walk_slots[walk_slots.size() - 1];
      sibling = node_child(walk_path[walk_path.size() - 2], (pos != 0) ? pos - 1 : 1);
      if (node_count(sibling) < sibling_least || node_count(sibling) > sibling_most
          || (sibling_key && leaf_key(sibling, 1'b1) < 0))
        continue;
      found++;
      if (pick(found) == 0) begin
        pair_leaf = chain[n];
        pair_sibling = sibling;
        pair_left = pos != 0;
      end
    end
    return pair_leaf >= 0;
  endfunction

  // rebalance between INSERT and delete. Each rebalance borrows, so that the deleted level is in the unit's leaf
  // registers after it
  task automatic rebalance_between(bit moved);
    int key;
    int level;
    int levels [$];
    int count;
    string name;
    name = moved ? "rebalance between, borrowed level" : "rebalance between, emptied leaf";
    drain_thin();
    if (!(moved ? sibling_pair(2, 2, 2, 3, 1'b1) : sibling_pair(1, 2, 3, 4, 1'b0))) begin
      fail($sformatf("bench error: no leaves for the case %s", name));
      return;
    end
    count = node_count(pair_leaf);
    for (int i = 0; i < count; i++)
      levels.push_back(node_child(pair_leaf, i));
    if (moved) begin
      tree_delete(levels[0]);
      key = leaf_key(pair_sibling, 1'b1);
    end else begin
      foreach (levels[i])
        tree_delete(levels[i]);
      key = int'(keys_word(pair_leaf)[20:0]);
      if (!usable(key) || walk_to(key) != pair_leaf)
        key = -1;
    end
    if (key < 0) begin
      fail($sformatf("bench error: no key for the case %s", name));
      return;
    end
    insert_bits = 2;
    tree_insert(key);
    if (!insert_answered || insert_leaf != (moved ? pair_sibling : pair_leaf))
      fail($sformatf("bench error: case %s, insert answered %0d, kept leaf %0d", name, insert_answered, insert_leaf));

    // borrowed level
    level = moved ? node_child(pair_sibling, pair_left ? node_count(pair_sibling) - 1 : 0) : model_level[key];
    idle_rebalance(name);
    if (rs_freed != 0)
      fail($sformatf("bench error: case %s merged", name));
    if (int'(levels_word(level)[53:46]) != pair_leaf)
      fail($sformatf("bench error: case %s, level %0d not in leaf %0d", name, level, pair_leaf));
    tree_delete(level);
    if (delete_kept)
      fail($sformatf("bench error: case %s from the kept leaf", name));
    $display("answer: %s, delete of level %0d in %0d cycles", name, level, got_cycles);
  endtask

  task automatic answer_cases();
    int key;
    int other;
    phase = "early insert answer and kept-leaf delete";

    // levels from the mark, then the list
    reset_unit();
    answer_heights("mark");
    if (level_mark_model >= 256)
      fail("bench error: the cases from the mark used it up");
    fill_to_full(4096);
    delete_all_ordered(1'b0);
    answer_heights("free list");
    if (level_mark_model != 256)
      fail("bench error: the cases from the free list left the mark");

    // DELETE_READ shapes on a thinned tree
    while (model_level.size() < 120)
      tree_insert(fresh_key(64));
    for (int i = 0; i < 50; i++)
      tree_delete(live_level(pick(model_level.size())));
    kept_read_case("successor in the leaf", 0, 1'b1);
    kept_read_case("successor in the next leaf", 1, 1'b0);
    kept_read_case("successor after one empty leaf", 2, 1'b1);
    kept_read_case("successor after two empty leaves", 3, 1'b0);
    kept_read_case("last key of the tree", 4, 1'b1);
    kept_read_case("last key of the tree, empty leaves after it", 5, 1'b0);
    kept_read_case("only key of an empty leaf", 6, 1'b1);

    // INSERTs offered while busy
    answer_case("INSERT queued behind it", leaf_key(-1, 1'b1), 6, 1'b1);
    key = leaf_key(-1, 1'b1);
    void'(model_level.first(other));
    queue_valid = 1'b1;
    queue_op = OP_INSERT;
    queue_key = 21'(key);
    queue_level = 8'd0;
    queue_record = {6'd0, 1'b1, 57'd0};
    tree_find(other);
    insert_bits = 2;
    tree_insert(key);
    if (insert_answered || !take_waited)
      fail($sformatf("bench error: insert queued behind a find answered %0d, waited %0d", insert_answered, take_waited));
    $display("answer: INSERT queued behind a FIND, %0d cycles", got_cycles);

    // INSERT in a FIND's answer cycle
    void'(model_level.last(other));
    tree_find(other);
    chain_next = 1'b1;
    insert_bits = 2;
    tree_insert(leaf_key(-1, 1'b1));
    if (!insert_answered || got_wait != 0)
      fail($sformatf("bench error: insert in the answer cycle of a find answered %0d, %0d cycles late", insert_answered, got_wait));
    $display("answer: INSERT in the answer cycle of a FIND, answered as taken, busy %0d cycles", insert_end);

    // bits 57 and 56, and after a FIND
    key = leaf_key(-1, 1'b1);
    insert_bits = 3;
    tree_insert(key);
    if (insert_answered)
      fail("bench error: insert with bits 57 and 56 answered as taken");
    void'(walk_to(key));
    tree_delete(node_child(walk_path[walk_path.size() - 1], 0));
    if (!delete_kept)
      fail("bench error: delete after an insert with bits 57 and 56 not from its leaf");
    $display("answer: bits 57 and 56, insert %0d cycles, delete from its leaf %0d cycles", insert_end, got_cycles);
    fill_split_key();
    insert_bits = 3;
    tree_insert(case_key);
    $display("answer: bits 57 and 56 with a split, %0d cycles", got_cycles);
    key = leaf_key(-1, 1'b1);
    tree_find(key);
    insert_bits = 2;
    tree_insert(key);
    if (insert_answered || got_cycles != 1)
      fail($sformatf("insert with bit 57 after a find of its key answered in %0d cycles", got_cycles));
    tree_delete_read(model_level[key]);
    if (!delete_kept)
      fail("bench error: delete read after an insert after its find not from its leaf");
    $display("answer: bit 57 right after a FIND, then DELETE_READ of its level in %0d cycles", got_cycles);
    fill_split_key();
    tree_find(case_key);
    void'(walk_to(case_key));
    other = node_child(walk_path[walk_path.size() - 1], 0);
    insert_bits = 2;
    tree_insert(case_key);
    tree_delete(other);
    if (delete_kept)
      fail("bench error: delete after a split right after a find from the kept leaf");
    $display("answer: bit 57 right after a FIND with a split, then DELETE of another level in %0d cycles", got_cycles);

    // rebalance between
    rebalance_between(1'b0);
    rebalance_between(1'b1);
    settled_check();
    find_all();
    read_all();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ops=%d", random_ops))
      random_ops = 4000;
    rng_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    void'(next_random());
    req_valid = 1'b0;
    req_op = 3'd0;
    req_key = 21'd0;
    req_level = 8'd0;
    req_record = 64'd0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check_tree();

    // empty tree
    tree_find(make_key(3, 100));
    if (got_ok)
      fail("find in an empty tree hit");
    root_leaf_deletes();

    // directed splits to the root, one leaf at a time
    for (int i = 0; i < 20; i++) begin
      tree_insert(make_key(5, 1000 + 10 * i));
      if (i == 4 && (tree_height != 2 || root_splits != 1))
        fail($sformatf("fifth insert left height %0d", tree_height));
    end
    for (int i = 0; i < 20; i++)
      tree_insert(make_key(5, 1005 + 10 * i));
    $display("directed: 40 keys, height %0d, %0d splits, %0d root splits", tree_height, split_events, root_splits);
    if (tree_height < 3)
      fail("directed inserts did not split to a third level");
    find_all();
    read_all();

    // insert right after a find of the same key, and after a find of another key
    tree_find(make_key(5, 1001));
    tree_insert(make_key(5, 1001));
    if (got_cycles != 1)
      fail($sformatf("insert after its find took %0d cycles", got_cycles));
    tree_find(make_key(5, 1002));
    before_height = tree_height;
    tree_insert(make_key(5, 1003));
    if (insert_walk != before_height - 1 || insert_end != insert_expect)
      fail($sformatf("insert after another find took %0d cycles at height %0d, not %0d", insert_end, before_height, insert_expect));
    tree_find(make_key(5, 1004));
    tree_read(model_level[make_key(5, 1001)]);
    tree_insert(make_key(5, 1004));

    leaf_deletes();

    // deletes leave thin leaves, whose rebalances in idle cycles borrow, merge and collapse the root
    delete_one_per_leaf();
    drain_thin();
    delete_alternate(0);
    drain_thin();
    delete_all_ordered(1'b0);
    drain_thin();
    $display("directed: idle rebalances %0d borrows, %0d merges, %0d root collapses", borrow_events, merge_events, collapse_events);
    if (borrow_events == 0 || merge_events == 0 || collapse_events == 0)
      fail("directed deletes and idle rebalances missed a borrow, merge or collapse");
    if (dut.root_valid && !(keys_word(int'(dut.root))[87] && node_count(int'(dut.root)) == 0))
      fail("tree after deleting every key is not one empty root leaf");

    // 256 ascending, then descending deletes
    for (int i = 0; i < 256; i++)
      tree_insert(make_key(i % 32, 2 * i));
    tree_insert(make_key(31, 16'hffff));
    if (got_ok)
      fail("insert 257 accepted");
    $display("ascending: 256 keys, height %0d, %0d nodes", tree_height, tree_nodes);
    find_all();
    delete_all_ordered(1'b1);

    // 256 descending, then ascending deletes
    for (int i = 255; i >= 0; i--)
      tree_insert(i * 8191);
    $display("descending: 256 keys, height %0d, %0d nodes", tree_height, tree_nodes);
    find_all();
    delete_all_ordered(1'b0);

    // fill, adversarial deletes, refill
    for (int i = 0; i < 256; i++)
      tree_insert(make_key(i / 8, 300 + i));
    delete_alternate(0);
    $display("adversarial: 128 left after every other key, %0d nodes", tree_nodes);
    fill_to_full(256);
    read_all();
    delete_one_per_leaf();
    fill_to_full(64);
    delete_alternate(1);
    delete_alternate(0);
    $display("adversarial: %0d left after the rest, %0d nodes", model_level.size(), tree_nodes);
    fill_to_full(4096);
    find_all();
    read_all();
    $display("adversarial: refilled to 256, height %0d, %0d nodes, node mark %0d", tree_height, tree_nodes, dut.node_mark);
    while (model_level.size() > 0)
      tree_delete(live_level(pick(model_level.size())));

    // random mixed traffic
    before_ops = int'(op_total);
    random_run(random_ops, 30);
    check_tree();
    find_all();
    read_all();
    $display("random: seed %0d, %0d operations, %0d levels at the end", seed, int'(op_total) - before_ops, model_level.size());
    before_ops = int'(op_total);
    rejects = 0;
    random_run(random_ops, 50);
    check_tree();
    find_all();
    read_all();
    $display("random near full: seed %0d, %0d operations, %0d inserts refused, %0d levels at the end", seed, int'(op_total) - before_ops, rejects, model_level.size());

    // reset during an insert, with a request in the first cycle after it; the thin leaves are
    // rebalanced first, so that the INSERT is taken as offered
    repeat (20)
      tree_delete(live_level(pick(model_level.size())));
    drain_thin();
    reset_key = fresh_key(64);
    reset_wait = walk_nodes(reset_key);
    @(negedge clk);
    req_valid = 1'b1;
    req_op = OP_INSERT;
    req_key = 21'(reset_key);
    req_record = 64'd0;
    while (!req_ready)
      @(negedge clk);
    @(negedge clk);
    req_valid = 1'b0;
    ops_before = responses;
    repeat (reset_wait - 1) @(negedge clk);
    #2;
    if (responses != ops_before)
      fail($sformatf("insert with a walk of %0d nodes answered before the reset", reset_wait));
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_copies();
    clear_move_state();
    $display("reset: during an insert with a walk of %0d nodes, sampled %0d cycles after the request was taken", reset_wait, reset_wait + 1);
    accepted--;
    clear_model();
    req_valid = 1'b1;
    req_op = OP_FIND;
    req_key = 21'(make_key(1, 1));
    if (!req_ready)
      fail("not ready in the first cycle after reset");
    @(negedge clk);
    req_valid = 1'b0;
    #2;
    if (!rsp_valid || rsp_ok)
      fail("find in the first cycle after reset did not miss at once");
    check_tree();
    for (int i = 0; i < 40; i++)
      tree_insert(fresh_key(64));
    find_all();
    delete_all_ordered(1'b0);

    // reset in the middle of a full tree, then reuse
    reset_unit();
    tree_find(make_key(1, 1));
    if (got_ok)
      fail("find after reset hit");
    for (int i = 0; i < 40; i++)
      tree_insert(fresh_key(64));
    check_tree();
    find_all();

    delete_read_cases();

    move_phases();
    walk_parent_cases();
    posted_write_cases();
    held_record_cases();
    held_node_cases();
    delete_read_move_cases();
    child_copy_cases();
    split_find_cases();
    answer_cases();

    // cycle table
    $display("cycles from the request cycle to the response cycle");
    $display("  op     height  nodes  count  min  max");
    foreach (stat_count[index]) begin
      string name;
      int op;
      op = index / 10000;
      case (op)
        1: name = "FIND  ";
        2: name = "INSERT";
        3: name = "DELETE";
        4: name = "READ  ";
        5: name = "WRITE ";
        6: name = "INS+F ";
        7: name = "DEL-F ";
        8: name = "DREAD ";
        9: name = "DRD-F ";
        10: name = "MV-SL ";
        11: name = "MV-OL ";
        12: name = "MV-BS ";
        13: name = "MV-NO ";
        14: name = "MVW-SL";
        15: name = "MVW-OL";
        16: name = "MVW-BS";
        17: name = "MVW-NO";
        18: name = "MV-TL ";
        19: name = "REBAL ";
        21: name = "MVA-SL";
        22: name = "MVA-BS";
        23: name = "MVH-SL";
        24: name = "MVH-OL";
        25: name = "MVH-BS";
        26: name = "MVH-NO";
        27: name = "INS-A ";
        28: name = "DEL-K ";
        29: name = "DRD-K ";
        default: name = "MV-X  ";
      endcase
      $display("  %s %6d  %5d  %5d  %3d  %3d", name, (index / 100) % 100, (index % 100) - 50, stat_count[index], stat_min[index], stat_max[index]);
    end
    $display("  nodes: INSERT nodes added, FIND 1 = key absent, INS+F = INSERT right after a FIND of its key, DEL-F = DELETE and DRD-F = DELETE_READ, nodes = empty leaves passed; INSERT 20 = taken after rebalances that the bench does not follow");
    $display("  INS-A = INSERT answered as it was taken, cycles until its work ended; DEL-K and DRD-K = DELETE and DELETE_READ of a level in the leaf that the INSERT before kept");
    $display("  MOVE rows: MV-SL within the kept leaf, MV-OL to another leaf, MV-BS best level answered with its successor, MV-NO refused, MVW- the same after a walk, nodes = nodes added; MV-TL busy cycles after the answer; REBAL rebalance of one thin leaf after 15 idle cycles, its busy cycles, nodes = nodes freed; MV-X taken after a rebalance whose shape the bench does not follow; MVA- bit 55 within the kept leaf, answered with the new key (SL) or the successor (BS); MVH- with the record read during the walk of its FIND");
    $display("deletes: %0d without a walk (%0d successors in the next leaf, %0d last keys, %0d from the root leaf), %0d with a walk (%0d successors in the next leaf)", fast_deletes, fast_next, fast_last, fast_root, walk_deletes, walk_next);
    $display("delete reads: %0d without a walk, %0d with a walk (%0d borrows from the left, %0d from the right, %0d merges into the left, %0d from the right), %0d without a successor, %0d successors in the next leaf, %0d successors moved, %0d waits for a leaf field write", read_fast, read_walk, read_kinds[1], read_kinds[2], read_kinds[3], read_kinds[4], read_none, read_next, read_moved, read_wait);
    $display("events: %0d splits, %0d root splits, %0d borrows, %0d merges, %0d root collapses", split_events, root_splits, borrow_events, merge_events, collapse_events);
    $display("moves: %0d within a leaf, %0d to another leaf, %0d answered with the successor (%0d from the next leaf), %0d refused (%0d with the key present), %0d queued behind their find, %0d walked, %0d splits, %0d left a leaf of one key, %0d rebalances run when idle, %0d before a request, %0d moves within another leaf while one waited, %0d not followed exactly", move_kinds[0], move_kinds[1], move_kinds[2], move_next_leaf, move_kinds[3], move_present, move_queued, move_walks, move_splits, move_deferred, idle_rebalances, forced_count, move_exempt, move_loose);
    $display("moves with bit 55: %0d, %0d of them on the short path (%0d answered with the successor, %0d checked as taken)", move_alone, move_short, move_short_next, move_short_first);
    $display("moves with the record read during the walk of their FIND: %0d; inserts whose leaf split took the parent from the walk: %0d", move_held, insert_held);
    $display("inserts whose left half was written as they were taken: %0d; splits whose new leaf came from the free list without a read: %0d", insert_early, insert_free_held);
    $display("inserts answered as they were taken: %0d (%0d with a split); deletes from the leaf kept by the insert before: %0d DELETE, %0d DELETE_READ, passing %0d empty leaves",
             answered_inserts, answered_splits, kept_deletes[0], kept_deletes[1], kept_passed);
    $display("thin leaves: %0d rebalances after 15 idle cycles, %0d before an INSERT or MOVE short of nodes, %0d of an empty leaf that a delete passed; %0d deletes and %0d moves passed %0d and %0d empty leaves",
             idle_starts, forced_starts, hot_starts, hop_deletes, hop_moves, empty_passed, hop_move_leaves);
    if (idle_starts == 0 || forced_starts == 0 || hot_starts == 0 || hop_deletes == 0 || hop_moves == 0)
      fail("a thin-leaf path was not exercised: idle or forced rebalance, or an empty leaf passed by a DELETE or a MOVE");
    $display("walks from a child copy: %0d FIND, %0d INSERT, %0d MOVE; child copies loaded by %0d FIND, %0d INSERT, %0d MOVE, %0d DELETE and %0d rebalance walks", child_walks[0], child_walks[1], child_walks[2], child_loads[0], child_loads[1], child_loads[2], child_loads[3], child_loads[4]);
    $display("child copies cleared by a write of their node: %0d INSERT, %0d MOVE, %0d DELETE and %0d rebalance", child_clears[1], child_clears[2], child_clears[3], child_clears[4]);

    if (accepted != responses)
      fail($sformatf("%0d requests taken, %0d responses", accepted, responses));
    if (errors != 0) begin
      $display("FAIL: mce_price_tree_tb seed %0d, %0d errors, the first %s", seed, errors, first_error);
      $fatal(1, "mismatch");
    end
    $display("requests: %0d FIND, %0d INSERT, %0d DELETE, %0d READ_LEVEL, %0d WRITE_LEVEL, %0d DELETE_READ, %0d MOVE", op_counts[1], op_counts[2], op_counts[3], op_counts[4], op_counts[5], op_counts[6], op_counts[7]);
    $display("PASS: mce_price_tree_tb seed %0d, %0d operations", seed, op_total);
    $finish;
  end

endmodule

module mce_price_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [20:0] req_key,
  input  logic [7:0]  req_level,
  input  logic [63:0] req_record,
  output logic        rsp_valid,
  output logic        rsp_ok,
  output logic [20:0] rsp_key,
  output logic [7:0]  rsp_level,
  output logic [63:0] rsp_record,
  output logic [8:0]  level_count,
  output logic        hit_next,
  input  logic        level_write_valid,
  output logic        level_write_ready,
  input  logic [7:0]  level_write_index,
  input  logic [45:0] level_write_record
);

  localparam logic [2:0] OP_FIND = 3'd1;
  localparam logic [2:0] OP_INSERT = 3'd2;
  localparam logic [2:0] OP_DELETE = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_DELETE_READ = 3'd6;
  localparam logic [2:0] OP_MOVE = 3'd7;

  typedef enum logic [5:0] {
    S_IDLE,
    S_WALK,
    S_FIND_RECORD,
    S_READ_RECORD,
    S_WRITE_RECORD,
    S_INSERT_EMPTY,
    S_INSERT_LEAF,
    S_SPLIT_LEFT,
    S_SPLIT_RIGHT,
    S_INSERT_UP,
    S_INSERT_PARENT,
    S_INSERT_ROOT,
    S_ALLOC_POP,
    S_DELETE_RECORD,
    S_DELETE_KEY,
    S_DELETE_LEAF,
    S_DELETE_NODE,
    S_DELETE_PARENT,
    S_DELETE_SIBLING,
    S_DELETE_FIX,
    S_WRITE_A,
    S_WRITE_B,
    S_WRITE_P,
    S_FREE_NODE,
    S_DELETE_UP,
    S_DELETE_SUCC,
    S_DELETE_DONE,
    S_MOVE_CHECK,
    S_MOVE_OLD,
    S_MOVE_SHRINK,
    S_MOVE_GROW,
    S_MOVE_NEXT,
    S_MOVE_BEST,
    S_REBALANCE,
    S_DELETE_HOP,
    S_DELETE_NEXT
  } state_t;

  state_t state;
  state_t alloc_return;

  // request
  logic [2:0]  op;
  logic [20:0] walk_key;
  logic [7:0]  level;
  logic [45:0] record;

  // tree and free lists
  logic        root_valid;
  logic [7:0]  root;
  logic [2:0]  leaf_depth;
  logic [8:0]  node_mark;
  logic [7:0]  node_head;
  logic [8:0]  level_mark;
  logic [7:0]  level_head;
  logic        free_held;

  // walk path, kept after a FIND for an INSERT of the same key or a move
  logic        path_valid;
  logic        reuse_path;
  logic [2:0]  depth;
  logic [7:0]  path_node [0:7];
  logic [1:0]  path_pos [0:7];

  // node under change, five entries to hold an overflow, which keeps the leaf
  // that a FIND reached for a move
  logic        kept_valid;
  logic [7:0]  a_index;
  logic [20:0] a_key [0:4];
  logic [7:0]  a_ptr [0:4];
  logic [2:0]  a_count;
  logic        a_leaf;
  logic [7:0]  a_next;
  logic        a_next_valid;

  // sibling
  logic [7:0]  b_index;
  logic [20:0] b_key [0:3];
  logic [7:0]  b_ptr [0:3];
  logic [2:0]  b_count;
  logic [7:0]  b_next;
  logic        b_next_valid;
  logic        sibling_left;
  logic        borrowing;

  // parent, also the leaf's parent as the last walk read it
  logic [7:0]  p_index;
  logic [20:0] p_key [0:3];
  logic [7:0]  p_ptr [0:3];
  logic [2:0]  p_count;
  logic        parent_held;
  logic        parent_from_held;

  // insert and delete working values
  logic [20:0] insert_key;
  logic [7:0]  insert_ptr;
  logic [2:0]  insert_pos;
  logic [7:0]  new_level;
  logic [7:0]  new_node;
  logic        node_free_held;
  logic        left_written;
  logic        answered;
  logic        req_waited;
  logic        insert_kept;
  logic [7:0]  right_index;
  logic [7:0]  free_index;
  logic        leaf_is_root;
  logic        successor_ok;
  logic        successor_next;
  logic [20:0] successor_key;
  logic [7:0]  successor_level;

  // move working values
  logic        move_best;
  logic        move_alone;
  logic        move_alone_next;
  logic        move_checking;
  logic [7:0]  move_node;

  // leaves of one key or none, rebalanced later, and the node budget
  logic [255:0] thin;
  logic [8:0]   thin_count;
  logic [7:0]   thin_pick;
  logic         thin_picked;
  logic         thin_any;
  logic [8:0]   nodes_used;
  logic [3:0]   idle_run;
  logic         rebalance;

  // next leaves passed over by a successor search, and the first empty leaf
  // that a search passed, rebalanced before the next request
  logic [7:0]  hop_node;
  logic        hop_valid;
  logic        hot_valid;
  logic [7:0]  hot_leaf;
  logic        hot_go;

  // pending read-modify-writes
  logic [1:0]  moved_step;
  logic [1:0]  fix_count;
  logic [7:0]  fix_level [0:1];
  logic [7:0]  fix_leaf;

  // sram ports
  logic         keys_ce;
  logic         keys_we;
  logic [7:0]   keys_addr;
  logic [127:0] keys_wdata;
  logic [127:0] keys_rdata;
  logic         links_ce;
  logic         links_we;
  logic [7:0]   links_addr;
  logic [63:0]  links_wdata;
  logic [63:0]  links_rdata;
  logic         levels_ce;
  logic         levels_we;
  logic [7:0]   levels_addr;
  logic [63:0]  levels_wdata;
  logic [63:0]  levels_rdata;

  mce_sram_256x128 u_keys (
    .clk   (clk),
    .ce    (keys_ce),
    .we    (keys_we),
    .addr  (keys_addr),
    .wdata (keys_wdata),
    .rdata (keys_rdata)
  );

  mce_sram_256x64 u_links (
    .clk   (clk),
    .ce    (links_ce),
    .we    (links_we),
    .addr  (links_addr),
    .wdata (links_wdata),
    .rdata (links_rdata)
  );

  mce_sram_256x64 u_levels (
    .clk   (clk),
    .ce    (levels_ce),
    .we    (levels_we),
    .addr  (levels_addr),
    .wdata (levels_wdata),
    .rdata (levels_rdata)
  );

  // node word fields as read
  logic [20:0] read_key [0:3];
  logic [7:0]  read_ptr [0:3];
  logic [2:0]  read_count;
  logic        read_leaf;
  logic [7:0]  read_next;
  logic        read_next_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_key[i] = keys_rdata[21*i +: 21];
      read_ptr[i] = links_rdata[8*i +: 8];
    end
    read_count = keys_rdata[86:84];
    read_leaf = keys_rdata[87];
    read_next = links_rdata[39:32];
    read_next_valid = links_rdata[48];
  end

  // unsigned key compare as a prefix tree, to hold the walk step to a few gate levels
  function automatic logic key_at_least(logic [20:0] a, logic [20:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = 32'd0;
    equal = {32{1'b1}};
    for (int i = 0; i < 21; i++) begin
      greater[i] = a[i] & !b[i];
      equal[i] = a[i] ~^ b[i];
    end
    for (int stage = 0; stage < 5; stage++) begin
      for (int j = 0; j < 32; j += (2 << stage)) begin
        greater[j] = greater[j + (1 << stage)] | (equal[j + (1 << stage)] & greater[j]);
        equal[j] = equal[j + (1 << stage)] & equal[j];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // walk step, kept to compare, child select and address mux
  logic [1:0] walk_pos;
  logic [7:0] walk_child;

  always_comb begin
    logic above1;
    logic above2;
    logic above3;
    logic [3:0] take;
    above1 = key_at_least(walk_key, read_key[1]) && (read_count >= 3'd2);
    above2 = key_at_least(walk_key, read_key[2]) && (read_count >= 3'd3);
    above3 = key_at_least(walk_key, read_key[3]) && (read_count[2]);
    take[0] = !above1;
    take[1] = above1 && !above2;
    take[2] = above2 && !above3;
    take[3] = above3;
    walk_pos = {above2, above1 ^ above2 ^ above3};
    walk_child = 8'd0;
    for (int i = 0; i < 4; i++)
      walk_child = walk_child | ({8{take[i]}} & read_ptr[i]);
  end

  // level of a move in the kept leaf, as requested and as held for the check cycle
  logic       idle;
  logic       move_kept;
  logic       request_match;
  logic [1:0] request_match_pos;
  logic       request_match_last;
  logic       kept_match;
  logic [1:0] kept_match_pos;
  logic       kept_match_last;
  logic       kept_has_key;

  assign idle = state == S_IDLE;

  // a search that hit answers in the next cycle
  assign hit_next = state == S_FIND_RECORD;
  assign move_kept = kept_valid && (req_key == walk_key);

  // a move whose record was read during its search is checked in the cycle
  // it is taken, from the request itself, and in the check cycle otherwise
  logic [7:0]  check_level;
  logic [45:0] check_record;
  logic        check_best;
  logic        check_alone;
  logic        check_alone_next;

  assign check_level = idle ? req_level : level;
  assign check_record = idle ? req_record[45:0] : record;
  assign check_best = idle ? req_record[54] : move_best;
  assign check_alone = idle ? move_known : move_alone;
  assign check_alone_next = !idle && move_alone_next;

  always_comb begin
    request_match = 1'b0;
    request_match_pos = 2'd0;
    kept_match = 1'b0;
    kept_match_pos = 2'd0;
    kept_has_key = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if ((a_ptr[i] == req_level) && (a_count > 3'(i))) begin
        request_match = 1'b1;
        request_match_pos = 2'(i);
      end
      if ((a_ptr[i] == check_level) && (a_count > 3'(i))) begin
        kept_match = 1'b1;
        kept_match_pos = 2'(i);
      end
      if ((a_key[i] == walk_key) && (a_count > 3'(i)))
        kept_has_key = 1'b1;
    end
    request_match_last = {1'b0, request_match_pos} + 3'd1 >= a_count;
    kept_match_last = {1'b0, kept_match_pos} + 3'd1 >= a_count;
  end

  // a best level that the caller knows to hold its one order, moved within
  // the kept leaf to a key that is not there, has the record of the next
  // slot read in place of its own, so a successor that becomes the best is
  // answered as early as the others. A refused move needs its own record,
  // so a clash keeps the plain read.
  logic move_known;

  assign move_known = req_record[55] && req_record[54] && move_kept && request_match && !kept_has_key;

  // an insert sent before its search has answered (bit 56) is refused,
  // changing nothing, when that search hit
  logic insert_refused;

  assign insert_refused = req_record[56] && reuse_path && kept_valid && kept_has_key;

  // an internal root is kept in flops as well, so that a search or an
  // insert compares it in the cycle the request is taken and reads the
  // second level first
  logic        root_copy_valid;
  logic [20:0] root_copy_key [1:3];
  logic [7:0]  root_copy_ptr [0:3];
  logic [2:0]  root_copy_count;
  logic [1:0]  root_copy_pos;
  logic [7:0]  root_copy_child;
  logic        root_step;
  logic [3:0]  root_take;

  always_comb begin
    logic above1;
    logic above2;
    logic above3;
    above1 = key_at_least(req_key, root_copy_key[1]) && (root_copy_count >= 3'd2);
    above2 = key_at_least(req_key, root_copy_key[2]) && (root_copy_count >= 3'd3);
    above3 = key_at_least(req_key, root_copy_key[3]) && (root_copy_count[2]);
    root_take[0] = !above1;
    root_take[1] = above1 && !above2;
    root_take[2] = above2 && !above3;
    root_take[3] = above3;
    root_copy_pos = {above2, above1 ^ above2 ^ above3};
    root_copy_child = 8'd0;
    for (int i = 0; i < 4; i++)
      root_copy_child = root_copy_child | ({8{root_take[i]}} & root_copy_ptr[i]);
  end

  assign root_step = root_copy_valid && root_valid
                   && ((req_op == OP_FIND) || ((req_op == OP_INSERT) && !reuse_path && !level_count[8])
                       || ((req_op == OP_MOVE) && !move_kept));

  // the root's children are held in flops too, each beside the root copy's
  // pointer to it, so that on a tree of height 4 or more a walk compares two
  // levels as it is taken. All four are compared with the request key at
  // once and the root's choice selects among the results, which keeps a
  // single compare in front of the address pins.
  logic        child_copy_valid [0:3];
  logic [20:0] child_copy_key [0:3][1:3];
  logic [7:0]  child_copy_ptr [0:3][0:3];
  logic [2:0]  child_copy_count [0:3];
  logic [1:0]  child_copy_pos;
  logic [7:0]  child_copy_child;
  logic        child_copy_hit;
  logic        second_step;
  logic [7:0]  copy_child;

  always_comb begin
    logic above1;
    logic above2;
    logic above3;
    logic [3:0] take;
    child_copy_pos = 2'd0;
    child_copy_child = 8'd0;
    child_copy_hit = 1'b0;
    for (int j = 0; j < 4; j++) begin
      above1 = key_at_least(req_key, child_copy_key[j][1]) && (child_copy_count[j] >= 3'd2);
      above2 = key_at_least(req_key, child_copy_key[j][2]) && (child_copy_count[j] >= 3'd3);
      above3 = key_at_least(req_key, child_copy_key[j][3]) && (child_copy_count[j][2]);
      take[0] = !above1;
      take[1] = above1 && !above2;
      take[2] = above2 && !above3;
      take[3] = above3;
      child_copy_pos = child_copy_pos | ({2{root_take[j]}} & {above2, above1 ^ above2 ^ above3});
      for (int i = 0; i < 4; i++)
        child_copy_child = child_copy_child | ({8{root_take[j] && take[i]}} & child_copy_ptr[j][i]);
      child_copy_hit = child_copy_hit | (root_take[j] && child_copy_valid[j]);
    end
  end

  assign second_step = root_step && child_copy_hit && (leaf_depth >= 3'd3);
  assign copy_child = second_step ? child_copy_child : root_copy_child;

  // leaf lookup for a find
  logic       find_hit;
  logic [7:0] find_level;

  always_comb begin
    find_hit = 1'b0;
    find_level = read_ptr[0];
    for (int i = 0; i < 4; i++) begin
      if ((read_key[i] == walk_key) && (read_count > 3'(i))) begin
        find_hit = 1'b1;
        find_level = read_ptr[i];
      end
    end
  end

  // level index lookup in a leaf as read
  logic        read_match;
  logic [1:0]  read_match_pos;
  logic [20:0] read_match_key;
  logic        read_match_last;
  logic [20:0] read_after_key;
  logic [7:0]  read_after_ptr;

  always_comb begin
    read_match = 1'b0;
    read_match_pos = 2'd0;
    read_match_key = read_key[0];
    for (int i = 0; i < 4; i++) begin
      if ((read_ptr[i] == level) && (read_count > 3'(i))) begin
        read_match = 1'b1;
        read_match_pos = 2'(i);
        read_match_key = read_key[i];
      end
    end
    read_match_last = {1'b0, read_match_pos} + 3'd1 >= read_count;
    read_after_key = read_key[read_match_pos + 2'd1];
    read_after_ptr = read_ptr[read_match_pos + 2'd1];
  end

  // insert position in the registered leaf
  logic [3:0] kept_below;
  logic [3:0] kept_below_request;
  logic [2:0] leaf_pos;

  always_comb begin
    leaf_pos = 3'd0;
    for (int i = 0; i < 4; i++) begin
      kept_below[i] = !key_at_least(a_key[i], walk_key);
      kept_below_request[i] = !key_at_least(a_key[i], req_key);
      if (kept_below[i] && (a_count > 3'(i)))
        leaf_pos = 3'(i + 1);
    end
  end

  // level allocation, from the mark until it reaches 256, then from the free list
  logic [7:0] alloc_level;
  logic       level_from_list;

  assign level_from_list = level_mark[8];
  assign alloc_level = level_from_list ? level_head : level_mark[7:0];

  // kept leaf without the level of a move, and the new key's place in it
  logic        editing;
  logic [20:0] kept_key [0:3];
  logic [7:0]  kept_ptr [0:3];
  logic [2:0]  move_pos;

  assign editing = (state == S_MOVE_CHECK) || (idle && (req_op == OP_MOVE));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (kept_match && (2'(i) >= kept_match_pos)) begin
        kept_key[i] = a_key[i + 1];
        kept_ptr[i] = a_ptr[i + 1];
      end else begin
        kept_key[i] = a_key[i];
        kept_ptr[i] = a_ptr[i];
      end
    end
    move_pos = leaf_pos - 3'(kept_match && ({1'b0, kept_match_pos} < leaf_pos));
  end

  // parent of a leaf split, as read or as held from the walk
  logic [20:0] parent_key [0:3];
  logic [7:0]  parent_ptr [0:3];
  logic [2:0]  parent_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      parent_key[i] = parent_from_held ? p_key[i] : read_key[i];
      parent_ptr[i] = parent_from_held ? p_ptr[i] : read_ptr[i];
    end
    parent_count = parent_from_held ? p_count : read_count;
  end

  // entry insert, from the registered leaf, from the kept leaf of a move or from a parent
  logic [20:0] source_key [0:3];
  logic [7:0]  source_ptr [0:3];
  logic [2:0]  shift_pos;
  logic [20:0] shift_key;
  logic [7:0]  shift_ptr;
  logic [20:0] grown_key [0:4];
  logic [7:0]  grown_ptr [0:4];

  always_comb begin
    if ((state == S_INSERT_LEAF) || ((state == S_IDLE) && (req_op == OP_INSERT))) begin
      for (int i = 0; i < 4; i++) begin
        source_key[i] = a_key[i];
        source_ptr[i] = a_ptr[i];
      end
      shift_pos = leaf_pos;
      shift_key = walk_key;
      shift_ptr = alloc_level;
    end else if (editing) begin
      for (int i = 0; i < 4; i++) begin
        source_key[i] = kept_key[i];
        source_ptr[i] = kept_ptr[i];
      end
      shift_pos = move_pos;
      shift_key = walk_key;
      shift_ptr = check_level;
    end else begin
      for (int i = 0; i < 4; i++) begin
        source_key[i] = parent_key[i];
        source_ptr[i] = parent_ptr[i];
      end
      shift_pos = insert_pos;
      shift_key = insert_key;
      shift_ptr = insert_ptr;
    end
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < shift_pos) begin
        grown_key[i] = source_key[i];
        grown_ptr[i] = source_ptr[i];
      end else if (3'(i) == shift_pos) begin
        grown_key[i] = shift_key;
        grown_ptr[i] = shift_ptr;
      end else begin
        grown_key[i] = source_key[i - 1];
        grown_ptr[i] = source_ptr[i - 1];
      end
    end
  end

  // entry removal from a leaf as read
  logic [20:0] shrunk_key [0:3];
  logic [7:0]  shrunk_ptr [0:3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (2'(i) < read_match_pos || i == 3 || (read_count == 3'd1)) begin
        shrunk_key[i] = read_key[i];
        shrunk_ptr[i] = read_ptr[i];
      end else begin
        shrunk_key[i] = read_key[(i + 1) % 4];
        shrunk_ptr[i] = read_ptr[(i + 1) % 4];
      end
    end
  end

  // rebalance of an underfull node with its sibling
  logic [1:0]  parent_pos;
  logic [20:0] left_separator;
  logic [20:0] right_separator;
  logic        borrow;
  logic [20:0] moved_key;
  logic [7:0]  moved_ptr;

  assign parent_pos = path_pos[depth - 3'd1];
  assign left_separator = p_key[parent_pos];
  assign right_separator = p_key[parent_pos + 2'd1];
  assign borrow = b_count >= 3'd3;
  assign moved_key = sibling_left ? b_key[b_count[1:0] - 2'd1] : b_key[0];
  assign moved_ptr = sibling_left ? b_ptr[b_count[1:0] - 2'd1] : b_ptr[0];

  // node word to write
  logic [20:0] write_key [0:3];
  logic [7:0]  write_ptr [0:3];
  logic [2:0]  write_count;
  logic        write_leaf;
  logic [7:0]  write_next;
  logic        write_next_valid;
  logic [127:0] node_keys_word;
  logic [63:0]  node_links_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_key[i] = a_key[i];
      write_ptr[i] = a_ptr[i];
    end
    write_count = a_count;
    write_leaf = a_leaf;
    write_next = a_next;
    write_next_valid = a_next_valid;
    case (state)
      S_IDLE,
      S_INSERT_LEAF: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = grown_key[i];
          write_ptr[i] = grown_ptr[i];
        end
        write_count = a_count + 3'((req_op != OP_MOVE) || !idle || !kept_match);
        if ((idle && early_left) || walk_left) begin
          write_count = 3'd3;
          write_next = known_node;
          write_next_valid = 1'b1;
        end
      end
      S_INSERT_PARENT: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = grown_key[i];
          write_ptr[i] = grown_ptr[i];
        end
        write_count = parent_count + 3'd1;
        write_leaf = 1'b0;
        write_next = 8'd0;
        write_next_valid = 1'b0;
      end
      S_SPLIT_LEFT: begin
        write_count = 3'd3;
        write_next = new_node;
        write_next_valid = a_leaf;
      end
      S_SPLIT_RIGHT: begin
        write_key[0] = a_key[3];
        write_ptr[0] = a_ptr[3];
        write_key[1] = a_key[4];
        write_ptr[1] = a_ptr[4];
        write_count = 3'd2;
      end
      S_INSERT_ROOT: begin
        write_key[0] = a_key[0];
        write_ptr[0] = a_index;
        write_key[1] = a_key[3];
        write_ptr[1] = right_index;
        write_count = 3'd2;
        write_leaf = 1'b0;
        write_next = 8'd0;
        write_next_valid = 1'b0;
      end
      S_INSERT_EMPTY: begin
        write_key[0] = walk_key;
        write_ptr[0] = alloc_level;
        write_count = 3'd1;
        write_leaf = 1'b1;
        write_next = 8'd0;
        write_next_valid = 1'b0;
      end
      S_WRITE_B: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = b_key[i];
          write_ptr[i] = b_ptr[i];
        end
        write_count = b_count;
        write_next = b_next;
        write_next_valid = b_next_valid;
      end
      S_WRITE_P: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = p_key[i];
          write_ptr[i] = p_ptr[i];
        end
        write_count = p_count;
        write_leaf = 1'b0;
        write_next = 8'd0;
        write_next_valid = 1'b0;
      end
      S_MOVE_CHECK: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = grown_key[i];
          write_ptr[i] = grown_ptr[i];
        end
        write_count = a_count + 3'(!kept_match);
      end
      S_MOVE_SHRINK: begin
        for (int i = 0; i < 4; i++) begin
          write_key[i] = shrunk_key[i];
          write_ptr[i] = shrunk_ptr[i];
        end
        write_count = read_count - 3'd1;
        write_leaf = 1'b1;
        write_next = read_next;
        write_next_valid = read_next_valid;
      end
      default: begin
      end
    endcase
    node_keys_word = {40'd0, write_leaf, write_count, write_key[3], write_key[2], write_key[1], write_key[0]};
    node_links_word = {15'd0, write_next_valid, 8'd0, write_next, write_ptr[3], write_ptr[2], write_ptr[1], write_ptr[0]};
  end

  // free node word
  logic [63:0] free_links_word;

  assign free_links_word = {56'd0, node_head};

  // a request that can add nodes waits while thin leaves are rebalanced,
  // until the free nodes cover a split up to a new root or no thin leaf is
  // left. A tree without thin leaves holds 256 levels in 255 nodes. A thin
  // leaf is also rebalanced once the unit has been idle for fifteen cycles,
  // which a stream of commands leaves it only between bursts.
  logic start;
  logic grows;
  logic room_short;
  logic forced;
  logic rebalance_go;
  logic keep_path;

  assign grows = (req_op == OP_INSERT) || ((req_op == OP_MOVE) && !(move_kept && request_match));
  assign room_short = {1'b0, nodes_used} + {7'd0, leaf_depth} + 10'd2 > 10'd256;
  assign forced = req_valid && grows && thin_any && room_short;
  // a search that passed an empty leaf has the first it passed rebalanced before the next request,
  // so that a run of empty leaves left by fills shrinks while a stream passes it
  assign hot_go = hot_valid;
  assign rebalance_go = hot_go || (thin_picked && (forced || (!req_valid && (idle_run >= 4'd15))));

  // a posted level write reads its record for the leaf field and writes it
  // in the next cycle. It is taken only where the level macro is free in
  // both cycles: in an idle cycle in which no request other than a search
  // of a tree of height 3 or more is taken, and in a search's walk while its
  // leaf is two or more reads away. The write cycle is given priority over
  // the search's free word and move record reads. The walk reads the free
  // word again in a later cycle that reads an internal node, if one is left,
  // and an insert right after the search otherwise walks once more to its
  // leaf; the move reads its record as it is taken.
  logic        level_write_take;
  logic        level_write_busy;
  logic [7:0]  level_write_held;
  logic [45:0] level_write_data;

  assign level_write_ready = !level_write_busy && (moved_step == 2'd0)
                           && ((idle && !(req_valid && req_ready && ((req_op != OP_FIND) || (leaf_depth < 3'd2))))
                               || ((state == S_WALK) && (op == OP_FIND) && !rebalance && (({1'b0, depth} + 4'd1 < {1'b0, leaf_depth}))
                                   && !(req_valid && (req_op == OP_MOVE))));
  assign level_write_take = level_write_valid && level_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level_write_busy <= 1'b0;
    else
      level_write_busy <= level_write_take;
    if (level_write_take) begin
      level_write_held <= level_write_index;
      level_write_data <= level_write_record;
    end
  end

  // the leaf fields of the levels that a split moved are written in the
  // cycles after its answer, so only a search is taken then, or an insert
  // whose walk is long enough to read its level free word after them. A
  // search that can reach its leaf in one read (height 2 with the root copy
  // valid) would read its record in the write cycle, so it waits one cycle.
  logic levels_busy;
  logic insert_late_fetch;

  assign insert_late_fetch = (req_op == OP_INSERT) && !reuse_path && root_valid && (leaf_depth >= 3'd4);
  assign levels_busy = ((moved_step != 2'd0) && (req_op != OP_FIND) && !insert_late_fetch)
                     || (moved_step[0] && (req_op == OP_FIND) && (leaf_depth < 3'd2));
  assign req_ready = idle && !forced && !hot_go && !levels_busy
                   && !(level_write_busy && (req_op != OP_FIND));
  assign start = req_valid && req_ready;
  assign reuse_path = path_valid && (req_key == walk_key);

  // an insert changes nodes and is taken only when no rebalance waits
  logic take_insert;

  assign take_insert = req_valid && idle && !forced && !hot_go && !levels_busy && !level_write_busy && (req_op == OP_INSERT);

  // an insert right after the search of its key writes the kept leaf in the
  // cycle it is taken, when the next free level is known without a read: the
  // mark is below 256, or the free word was read as the search was taken and
  // still sits on the read port
  logic fast_insert;

  assign fast_insert = take_insert && reuse_path && kept_valid && !kept_has_key
                     && !level_count[8] && (!level_from_list || free_held);

  // a delete of a level in the leaf that the last request inserted into
  // takes the leaf from the registers, so it starts at the key step
  logic fast_delete;

  assign fast_delete = start && ((req_op == OP_DELETE_READ) || (req_op == OP_DELETE)) && insert_kept && request_match;

  // a split after a search writes the left half as the insert is taken, when
  // the new node is known without a read: from the mark, or from the free
  // word that the search read at its leaf
  logic       node_known;
  logic [7:0] known_node;
  logic       early_left;

  assign node_known = !node_mark[8] || node_free_held;
  assign known_node = node_mark[8] ? node_head : node_mark[7:0];
  assign early_left = fast_insert && a_count[2] && node_known && parent_held;

  // the same after the insert's own walk, whose leaf cycle read the node free word
  logic walk_left;

  assign walk_left = (state == S_INSERT_LEAF) && a_count[2] && node_known && parent_held;

  assign keep_path = (req_op == OP_READ) || (req_op == OP_WRITE) || ((req_op == OP_INSERT) && reuse_path)
                   || ((req_op == OP_MOVE) && move_kept);

  // the check cycle writes the moved leaf straight from the leaf registers, as
  // an insert writes its leaf, and registers it for the steps that follow. A
  // kept leaf is edited there as a walked one is, so that the request's level
  // never reaches the leaf word.
  logic move_edit;

  logic fast_move;

  assign move_edit = (state == S_MOVE_CHECK) || fast_move;

  // move check, from the level record as read
  logic        check_here;
  logic        check_clash;
  logic        check_split;
  logic        move_ok;
  logic        move_write;
  logic [63:0] move_record;

  assign check_here = kept_match;
  assign check_clash = kept_has_key;
  assign check_split = a_count[2] && !kept_match;
  assign move_ok = check_alone ? !check_clash
                 : (levels_rdata[9:0] == check_record[9:0]) && (levels_rdata[19:10] == check_record[9:0])
                   && ((levels_rdata[53:46] == a_index) == check_here) && !check_clash;
  assign move_write = move_ok && !check_split;
  assign move_record = {10'd0, a_index, check_record};

  // node allocation, done in the state that needs the node
  logic   alloc_now;
  state_t alloc_next;

  always_comb begin
    alloc_now = 1'b0;
    alloc_next = S_SPLIT_LEFT;
    case (state)
      S_IDLE: begin
        alloc_now = (take_insert && !level_count[8] && !insert_refused && !root_valid)
                  || (fast_insert && a_count[2]);
        alloc_next = !root_valid ? S_INSERT_EMPTY : early_left ? S_SPLIT_RIGHT : S_SPLIT_LEFT;
      end
      S_INSERT_LEAF: begin
        alloc_now = a_count[2];
        alloc_next = walk_left ? S_SPLIT_RIGHT : S_SPLIT_LEFT;
      end
      S_INSERT_PARENT: begin
        alloc_now = parent_count[2];
      end
      S_INSERT_UP: begin
        alloc_now = depth == 3'd0;
        alloc_next = S_INSERT_ROOT;
      end
      S_MOVE_GROW: begin
        alloc_now = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // insert end, where a move goes on to its answer or ends
  logic insert_done;

  assign insert_done = ((state == S_INSERT_PARENT) && !parent_count[2]) || (state == S_INSERT_ROOT);

  // delete response
  logic        delete_done;
  logic [20:0] done_key;
  logic [7:0]  done_level;

  assign done_key = successor_next ? read_key[0] : successor_key;
  assign done_level = successor_next ? read_ptr[0] : successor_level;

  // key after the old one, from the walked leaf in its check cycle. A successor
  // below the new key is of the same book, because both keys are above the old
  // one, and within one leaf it is never in the next leaf, because the new key
  // lies below the bound of the kept leaf
  logic        after_ok;
  logic [20:0] after_key;
  logic [7:0]  after_level;
  logic        successor_lower;

  logic after_kept;

  assign after_kept = move_checking || idle;
  assign after_ok = after_kept ? !kept_match_last : successor_ok;
  assign after_key = after_kept ? a_key[kept_match_pos + 2'd1] : done_key;
  assign after_level = after_kept ? a_ptr[kept_match_pos + 2'd1] : done_level;
  assign successor_lower = after_ok && (after_kept ? kept_below[kept_match_pos + 2'd1] : !key_at_least(done_key, walk_key));

  // the successor's record is read as the delete ends, or a cycle later
  // when the last step writes a moved level's leaf field
  logic succ_read;
  logic succ_read_now;

  assign succ_read = successor_ok && (op == OP_DELETE_READ);
  assign succ_read_now = (state != S_DELETE_NODE) || (fix_count == 2'd0);

  always_comb begin
    case (state)
      S_DELETE_LEAF: begin
        delete_done = !(successor_next && (read_count == 3'd0));
      end
      S_DELETE_HOP: begin
        delete_done = !hop_valid;
      end
      S_DELETE_NEXT: begin
        delete_done = read_count != 3'd0;
      end
      S_DELETE_NODE: begin
        delete_done = (depth == 3'd0) || (a_count >= 3'd2);
      end
      S_WRITE_P: begin
        delete_done = 1'b1;
      end
      default: begin
        delete_done = 1'b0;
      end
    endcase
  end

  // a delete walk ends at the parent of the leaf
  logic walk_stop;

  assign walk_stop = rebalance && (depth + 3'd1 == leaf_depth);

  // leaf field rewrite beside the node writes of a rebalance
  logic fix_now;

  assign fix_now = a_leaf && (fix_count != 2'd0);

  // sibling of a leaf, from the parent kept during the walk
  logic [7:0] held_sibling;

  assign held_sibling = (parent_pos != 2'd0) ? p_ptr[parent_pos - 2'd1] : p_ptr[1];

  // a search reads the record of the move queued behind it, or the level
  // free word, in a walk cycle that reads an internal node, where the level
  // macro is otherwise idle
  logic       walk_inner;
  logic       move_prefetch;
  logic       walk_fetch;
  logic       prefetch_now;
  logic       record_held;
  logic [7:0] held_level;

  assign walk_inner = (state == S_WALK) && ((op == OP_FIND) || (op == OP_INSERT)) && !rebalance && (depth != leaf_depth);
  assign move_prefetch = walk_inner && (op == OP_FIND) && req_valid && (req_op == OP_MOVE) && (req_key == walk_key);
  assign walk_fetch = walk_inner && !move_prefetch && level_from_list && !free_held;
  // with bit 55 the record is not needed unless the next slot becomes the best
  logic known_next_lower;

  assign known_next_lower = !request_match_last && kept_below_request[request_match_pos + 2'd1];
  assign fast_move = start && (req_op == OP_MOVE) && move_kept
                   && (move_known ? !known_next_lower : (record_held && (held_level == req_level)));

  // the walk child enters at the last address mux stage
  logic [7:0] node_addr;
  logic       free_fetch;

  // a search or an insert reads the node free word at its leaf, where the
  // node macros are otherwise idle
  logic node_fetch;
  logic leaf_cycle;

  assign leaf_cycle = (state == S_WALK) && (depth == leaf_depth);
  assign node_fetch = leaf_cycle && ((op == OP_FIND) || (op == OP_INSERT)) && !rebalance
                    && node_mark[8] && !node_free_held;
  assign keys_addr = (state == S_WALK) ? walk_child : node_addr;
  assign links_addr = ((state == S_WALK) && !leaf_cycle) ? walk_child : node_addr;

  always_comb begin
    keys_ce = 1'b0;
    keys_we = 1'b0;
    node_addr = root;
    keys_wdata = node_keys_word;
    links_ce = 1'b0;
    links_we = 1'b0;
    links_wdata = node_links_word;
    levels_ce = 1'b0;
    levels_we = 1'b0;
    levels_addr = req_level;
    levels_wdata = {10'd0, a_index, record[45:0]};
    free_fetch = 1'b0;
    prefetch_now = 1'b0;
    case (state)
      S_IDLE: begin
        if (start) begin
          case (req_op)
            OP_FIND: begin
              keys_ce = root_valid;
              links_ce = root_valid;
              if (root_step)
                node_addr = copy_child;
              free_fetch = root_valid && level_from_list && !free_held;
              levels_ce = free_fetch;
              levels_addr = level_head;
            end
            OP_INSERT: begin
              if (fast_insert) begin
                levels_ce = 1'b1;
                levels_we = 1'b1;
                levels_addr = alloc_level;
                levels_wdata = {10'd0, a_index, req_record[45:0]};
                if (a_count[2] && !early_left) begin
                  links_ce = node_mark[8] && !node_free_held;
                  node_addr = node_head;
                end else begin
                  keys_ce = 1'b1;
                  keys_we = 1'b1;
                  links_ce = 1'b1;
                  links_we = 1'b1;
                  node_addr = a_index;
                end
              end else begin
                keys_ce = root_valid;
                links_ce = root_valid || (node_mark[8] && !node_free_held);
                if (!root_valid)
                  node_addr = node_head;
                else if (reuse_path)
                  node_addr = path_node[depth];
                else if (root_step)
                  node_addr = copy_child;
                free_fetch = level_from_list;
                levels_ce = level_from_list;
                levels_addr = level_head;
              end
            end
            OP_DELETE,
            OP_DELETE_READ: begin
              levels_ce = 1'b1;
              if (fast_delete) begin
                levels_we = 1'b1;
                levels_wdata = {56'd0, level_head};
                keys_ce = request_match_last && a_next_valid;
                links_ce = request_match_last && a_next_valid;
                node_addr = a_next;
              end
            end
            OP_READ,
            OP_WRITE: begin
              levels_ce = 1'b1;
            end
            OP_MOVE: begin
              levels_ce = 1'b1;
              if (fast_move) begin
                keys_ce = 1'b1;
                keys_we = move_write;
                links_ce = 1'b1;
                links_we = move_write;
                node_addr = a_index;
                levels_we = move_ok;
                levels_wdata = move_record;
              end else begin
                if (move_known && !request_match_last)
                  levels_addr = a_ptr[request_match_pos + 2'd1];
                keys_ce = root_valid && !move_kept;
                links_ce = root_valid && !move_kept;
                if (root_step)
                  node_addr = copy_child;
              end
            end
            default: begin
            end
          endcase
        end else if (rebalance_go) begin
          keys_ce = 1'b1;
          links_ce = 1'b1;
          node_addr = hot_go ? hot_leaf : thin_pick;
        end
      end
      S_WALK: begin
        keys_ce = !read_leaf && !walk_stop;
        links_ce = (!read_leaf && !walk_stop) || node_fetch;
        node_addr = node_head;
        if (move_prefetch) begin
          levels_ce = 1'b1;
          levels_addr = req_level;
          prefetch_now = 1'b1;
        end else if (walk_fetch) begin
          levels_ce = 1'b1;
          levels_addr = level_head;
          free_fetch = 1'b1;
        end else begin
          levels_addr = find_level;
          levels_ce = read_leaf && find_hit && (op == OP_FIND);
        end
      end
      S_WRITE_RECORD: begin
        levels_ce = 1'b1;
        levels_we = 1'b1;
        levels_addr = level;
        levels_wdata = {10'd0, levels_rdata[53:46], record[45:0]};
      end
      S_INSERT_EMPTY: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = new_node;
        links_ce = 1'b1;
        links_we = 1'b1;
        levels_ce = 1'b1;
        levels_we = 1'b1;
        levels_addr = alloc_level;
        levels_wdata = {10'd0, new_node, record[45:0]};
      end

      // level record and leaf written side by side, or for a split the node allocated
      S_INSERT_LEAF: begin
        levels_ce = 1'b1;
        levels_we = 1'b1;
        levels_addr = alloc_level;
        if (a_count[2] && !walk_left) begin
          links_ce = node_mark[8] && !node_free_held;
          node_addr = node_head;
        end else begin
          keys_ce = 1'b1;
          keys_we = 1'b1;
          links_ce = 1'b1;
          links_we = 1'b1;
          node_addr = a_index;
        end
      end
      S_INSERT_PARENT: begin
        if (parent_count[2]) begin
          links_ce = node_mark[8] && !node_free_held;
          node_addr = node_head;
        end else begin
          keys_ce = 1'b1;
          keys_we = 1'b1;
          links_ce = 1'b1;
          links_we = 1'b1;
          node_addr = path_node[depth];
        end
      end
      // the leaf field of the first moved level is rewritten during the split writes
      S_SPLIT_LEFT: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = a_index;
        links_ce = 1'b1;
        links_we = 1'b1;
        levels_ce = a_leaf;
        levels_addr = a_ptr[3];
      end
      S_SPLIT_RIGHT: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = right_index;
        links_ce = 1'b1;
        links_we = 1'b1;
        levels_ce = a_leaf;
        levels_we = a_leaf;
        levels_addr = a_ptr[3];
        levels_wdata = {levels_rdata[63:54], right_index, levels_rdata[45:0]};
      end
      S_INSERT_UP: begin
        if (depth == 3'd0) begin
          links_ce = node_mark[8] && !node_free_held;
          node_addr = node_head;
        end else begin
          keys_ce = 1'b1;
          links_ce = 1'b1;
          node_addr = path_node[depth - 3'd1];
        end
      end
      S_INSERT_ROOT: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = new_node;
        links_ce = 1'b1;
        links_we = 1'b1;
      end
      S_DELETE_RECORD: begin
        keys_ce = 1'b1;
        links_ce = 1'b1;
        node_addr = levels_rdata[53:46];
      end

      // the root for a walk, else the next leaf when the successor lies there
      S_DELETE_KEY: begin
        levels_ce = read_match;
        levels_we = read_match;
        levels_addr = level;
        levels_wdata = {56'd0, level_head};
        keys_ce = read_match && read_match_last && read_next_valid;
        links_ce = read_match && read_match_last && read_next_valid;
        node_addr = read_next;
      end
      S_DELETE_LEAF: begin
        node_addr = a_index;
        links_ce = 1'b1;
        links_we = 1'b1;
        if ((a_count == 3'd0) && leaf_is_root) begin
          links_wdata = free_links_word;
        end else begin
          keys_ce = 1'b1;
          keys_we = 1'b1;
        end
      end
      // an empty next leaf is passed over, its link going straight to the address
      S_DELETE_HOP: begin
        keys_ce = hop_valid;
        links_ce = hop_valid;
        node_addr = hop_node;
      end
      S_DELETE_NEXT: begin
        keys_ce = (read_count == 3'd0) && read_next_valid;
        links_ce = (read_count == 3'd0) && read_next_valid;
        node_addr = read_next;
      end
      S_DELETE_NODE: begin
        levels_ce = fix_count != 2'd0;
        levels_we = fix_count != 2'd0;
        levels_addr = fix_level[0];
        levels_wdata = {levels_rdata[63:54], fix_leaf, levels_rdata[45:0]};
        node_addr = a_index;
        if (depth == 3'd0) begin
          if (a_count == 3'd1) begin
            links_ce = 1'b1;
            links_we = 1'b1;
            links_wdata = free_links_word;
          end else begin
            keys_ce = 1'b1;
            keys_we = 1'b1;
            links_ce = 1'b1;
            links_we = 1'b1;
          end
        end else if (a_count >= 3'd2) begin
          keys_ce = 1'b1;
          keys_we = 1'b1;
          links_ce = 1'b1;
          links_we = 1'b1;
        end else if (a_leaf) begin
          keys_ce = 1'b1;
          links_ce = 1'b1;
          node_addr = held_sibling;
        end else begin
          keys_ce = 1'b1;
          links_ce = 1'b1;
          node_addr = path_node[depth - 3'd1];
        end
      end
      S_DELETE_PARENT: begin
        keys_ce = 1'b1;
        links_ce = 1'b1;
        node_addr = (parent_pos != 2'd0) ? read_ptr[parent_pos - 2'd1] : read_ptr[1];
      end
      S_DELETE_SIBLING: begin
        keys_ce = successor_next;
        links_ce = successor_next;
        node_addr = a_next;
      end

      // the leaf field of the first moved level is rewritten during the node writes
      S_WRITE_A: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = a_index;
        links_ce = 1'b1;
        links_we = 1'b1;
        levels_ce = fix_now;
        levels_addr = fix_level[0];
      end
      S_WRITE_B: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = b_index;
        links_ce = 1'b1;
        links_we = 1'b1;
        levels_ce = fix_now;
        levels_we = fix_now;
        levels_addr = fix_level[0];
        levels_wdata = {levels_rdata[63:54], fix_leaf, levels_rdata[45:0]};
      end
      S_WRITE_P: begin
        keys_ce = 1'b1;
        keys_we = 1'b1;
        node_addr = p_index;
        links_ce = 1'b1;
        links_we = 1'b1;
      end
      S_FREE_NODE: begin
        links_ce = 1'b1;
        links_we = 1'b1;
        node_addr = free_index;
        links_wdata = free_links_word;
        levels_ce = fix_now;
        levels_we = fix_now;
        levels_addr = fix_level[0];
        levels_wdata = {levels_rdata[63:54], fix_leaf, levels_rdata[45:0]};
      end
      S_DELETE_UP: begin
        levels_ce = fix_count != 2'd0;
        levels_addr = fix_level[0];
      end

      // only the write enables depend on the record as read
      S_MOVE_CHECK: begin
        keys_ce = 1'b1;
        keys_we = move_write;
        links_ce = 1'b1;
        links_we = move_write;
        node_addr = a_index;
        levels_ce = 1'b1;
        levels_we = move_ok;
        levels_addr = level;
      end
      S_MOVE_OLD: begin
        keys_ce = 1'b1;
        links_ce = 1'b1;
        node_addr = move_node;
      end
      S_MOVE_SHRINK: begin
        keys_ce = read_match;
        keys_we = read_match;
        links_ce = read_match;
        links_we = read_match;
        node_addr = move_node;
      end
      S_MOVE_GROW: begin
        links_ce = node_mark[8] && !node_free_held;
        node_addr = node_head;
      end
      S_MOVE_NEXT: begin
        keys_ce = successor_next;
        links_ce = successor_next;
        node_addr = move_node;
      end
      S_REBALANCE: begin
        keys_ce = 1'b1;
        links_ce = 1'b1;
      end
      default: begin
      end
    endcase

    if (delete_done && succ_read && succ_read_now) begin
      free_fetch = 1'b0;
      prefetch_now = 1'b0;
      levels_ce = 1'b1;
      levels_we = 1'b0;
      levels_addr = done_level;
    end
    if (state == S_DELETE_SUCC) begin
      levels_ce = 1'b1;
      levels_we = 1'b0;
      levels_addr = rsp_level;
    end

    if (level_write_take) begin
      free_fetch = 1'b0;
      prefetch_now = 1'b0;
      levels_ce = 1'b1;
      levels_we = 1'b0;
      levels_addr = level_write_index;
    end
    if (level_write_busy) begin
      free_fetch = 1'b0;
      prefetch_now = 1'b0;
      levels_ce = 1'b1;
      levels_we = 1'b1;
      levels_addr = level_write_held;
      levels_wdata = {10'd0, levels_rdata[53:46], level_write_data};
    end

    // second level moved by a leaf split, read and written in the two cycles after the split writes
    if (moved_step[0]) begin
      free_fetch = 1'b0;
      prefetch_now = 1'b0;
      levels_ce = 1'b1;
      levels_we = 1'b0;
      levels_addr = fix_level[0];
    end
    if (moved_step[1]) begin
      free_fetch = 1'b0;
      prefetch_now = 1'b0;
      levels_ce = 1'b1;
      levels_we = 1'b1;
      levels_addr = fix_level[0];
      levels_wdata = {levels_rdata[63:54], fix_leaf, levels_rdata[45:0]};
    end
  end

  // control
  always_ff @(posedge clk) begin
    rsp_valid <= 1'b0;
    moved_step <= {moved_step[0], 1'b0};
    if (!rst_n) begin
      state <= S_IDLE;
      alloc_return <= S_IDLE;
      root_valid <= 1'b0;
      path_valid <= 1'b0;
      kept_valid <= 1'b0;
      rebalance <= 1'b0;
      parent_held <= 1'b0;
      parent_from_held <= 1'b0;
      left_written <= 1'b0;
      answered <= 1'b0;
      insert_kept <= 1'b0;
      root <= 8'd0;
      leaf_depth <= 3'd0;
      node_mark <= 9'd0;
      node_head <= 8'd0;
      level_mark <= 9'd0;
      level_head <= 8'd0;
      level_count <= 9'd0;
      fix_count <= 2'd0;
      successor_next <= 1'b0;
      moved_step <= 2'd0;
      rsp_ok <= 1'b0;
      rsp_key <= 21'd0;
      rsp_level <= 8'd0;
      rsp_record <= 64'd0;
    end else begin
      case (state)

        S_IDLE: begin
          if (start) begin
            answered <= 1'b0;
            insert_kept <= 1'b0;
            op <= req_op;
            level <= req_level;
            record <= req_record[45:0];
            move_best <= req_record[54];
            move_alone <= move_known;
            move_alone_next <= move_known && known_next_lower;
            path_valid <= 1'b0;
            if ((req_op != OP_READ) && (req_op != OP_WRITE)) begin
              walk_key <= req_key;
              kept_valid <= 1'b0;
            end
            if (!keep_path) begin
              depth <= 3'd0;
              path_node[0] <= root;
              parent_held <= 1'b0;
            end
            if (root_step) begin
              depth <= 3'd1;
              path_pos[0] <= root_copy_pos;
              path_node[1] <= root_copy_child;
            end
            if (second_step) begin
              depth <= 3'd2;
              path_pos[1] <= child_copy_pos;
              path_node[2] <= child_copy_child;
            end
            rsp_ok <= 1'b0;
            rsp_key <= req_key;
            rsp_level <= req_level;
            rsp_record <= 64'd0;
            case (req_op)
              OP_FIND: begin
                if (root_valid) begin
                  state <= S_WALK;
                end else begin
                  rsp_valid <= 1'b1;
                end
              end
              OP_INSERT: begin
                if (fast_insert) begin
                  if (level_from_list)
                    level_head <= levels_rdata[7:0];
                  else
                    level_mark <= level_mark + 9'd1;
                  new_level <= alloc_level;
                  if (a_count[2]) begin
                    for (int i = 0; i < 5; i++) begin
                      a_key[i] <= grown_key[i];
                      a_ptr[i] <= grown_ptr[i];
                    end
                    a_count <= 3'd5;
                    if (early_left) begin
                      left_written <= 1'b1;
                      right_index <= known_node;
                      fix_level[0] <= grown_ptr[3];
                      fix_leaf <= known_node;
                      moved_step <= 2'b01;
                    end
                  end else begin
                    level_count <= level_count + 9'd1;
                    rsp_ok <= 1'b1;
                    rsp_level <= alloc_level;
                    rsp_valid <= 1'b1;
                    for (int i = 0; i < 4; i++) begin
                      a_key[i] <= grown_key[i];
                      a_ptr[i] <= grown_ptr[i];
                    end
                    a_count <= a_count + 3'd1;
                    insert_kept <= 1'b1;
                  end
                end else if (level_count[8] || insert_refused)
                  rsp_valid <= 1'b1;
                else if (root_valid) begin
                  state <= S_WALK;
                  if (req_record[57] && !req_record[56] && !req_waited) begin
                    answered <= 1'b1;
                    level_count <= level_count + 9'd1;
                    rsp_ok <= 1'b1;
                    rsp_level <= alloc_level;
                    rsp_valid <= 1'b1;
                  end
                end
              end
              OP_DELETE,
              OP_DELETE_READ: begin
                state <= S_DELETE_RECORD;
                if (fast_delete) begin
                  walk_key <= a_key[request_match_pos];
                  fix_count <= 2'd0;
                  level_head <= req_level;
                  leaf_is_root <= a_index == root;
                  if (a_count != 3'd1) begin
                    for (int i = 0; i < 4; i++) begin
                      a_key[i] <= kept_key[i];
                      a_ptr[i] <= kept_ptr[i];
                    end
                  end
                  a_count <= a_count - 3'd1;
                  successor_ok <= !request_match_last || a_next_valid;
                  successor_next <= request_match_last && a_next_valid;
                  successor_key <= a_key[request_match_pos + 2'd1];
                  successor_level <= a_ptr[request_match_pos + 2'd1];
                  state <= S_DELETE_LEAF;
                end
              end
              OP_READ: begin
                state <= S_READ_RECORD;
              end
              OP_WRITE: begin
                state <= S_WRITE_RECORD;
              end
              OP_MOVE: begin
                move_checking <= move_kept;
                if (move_kept)
                  state <= S_MOVE_CHECK;
                else if (root_valid)
                  state <= S_WALK;
                else
                  rsp_valid <= 1'b1;
              end
              default: begin
                rsp_valid <= 1'b1;
              end
            endcase

          // the thin leaf is read first, then the walk collects its path
          end else if (rebalance_go) begin
            insert_kept <= 1'b0;
            rebalance <= 1'b1;
            kept_valid <= 1'b0;
            parent_held <= 1'b0;
            path_valid <= 1'b0;
            a_index <= hot_go ? hot_leaf : thin_pick;
            depth <= 3'd0;
            path_node[0] <= root;
            successor_ok <= 1'b0;
            successor_next <= 1'b0;
            fix_count <= 2'd0;
            state <= S_REBALANCE;
          end
        end

        S_WALK: begin
          if (!read_leaf) begin
            path_pos[depth] <= walk_pos;
            path_node[depth + 3'd1] <= walk_child;
            depth <= depth + 3'd1;
            p_index <= path_node[depth];
            for (int i = 0; i < 4; i++) begin
              p_key[i] <= read_key[i];
              p_ptr[i] <= read_ptr[i];
            end
            p_count <= read_count;
            parent_held <= 1'b1;
            if (walk_stop) begin
              state <= S_DELETE_NODE;
            end
          end else begin
            a_index <= path_node[depth];
            for (int i = 0; i < 4; i++) begin
              a_key[i] <= read_key[i];
              a_ptr[i] <= read_ptr[i];
            end
            a_count <= read_count;
            a_leaf <= 1'b1;
            a_next <= read_next;
            a_next_valid <= read_next_valid;
            case (op)
              OP_FIND: begin
                path_valid <= 1'b1;
                kept_valid <= 1'b1;
                rsp_level <= find_level;
                if (find_hit) begin
                  state <= S_FIND_RECORD;
                end else begin
                  rsp_valid <= 1'b1;
                  state <= S_IDLE;
                end
              end
              OP_MOVE: begin
                move_checking <= 1'b1;
                state <= S_MOVE_CHECK;
              end
              default: begin
                state <= S_INSERT_LEAF;
              end
            endcase
          end
        end

        S_FIND_RECORD: begin
          rsp_ok <= 1'b1;
          rsp_record <= levels_rdata;
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        S_READ_RECORD: begin
          rsp_ok <= 1'b1;
          rsp_record <= levels_rdata;
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        S_WRITE_RECORD: begin
          rsp_ok <= 1'b1;
          rsp_record <= {10'd0, levels_rdata[53:46], record[45:0]};
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        // first level of an empty tree
        S_INSERT_EMPTY: begin
          if (level_from_list)
            level_head <= levels_rdata[7:0];
          else
            level_mark <= level_mark + 9'd1;
          root <= new_node;
          root_valid <= 1'b1;
          leaf_depth <= 3'd0;
          level_count <= level_count + 9'd1;
          rsp_ok <= 1'b1;
          rsp_level <= alloc_level;
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        // the level free word was read when the request was taken and still sits on the read port
        S_INSERT_LEAF: begin
          if (level_from_list)
            level_head <= levels_rdata[7:0];
          else
            level_mark <= level_mark + 9'd1;
          new_level <= alloc_level;
          if (a_count[2]) begin
            for (int i = 0; i < 5; i++) begin
              a_key[i] <= grown_key[i];
              a_ptr[i] <= grown_ptr[i];
            end
            a_count <= 3'd5;
            if (walk_left) begin
              left_written <= 1'b1;
              right_index <= known_node;
              fix_level[0] <= grown_ptr[3];
              fix_leaf <= known_node;
              moved_step <= 2'b01;
            end
          end else begin
            if (!answered) begin
              level_count <= level_count + 9'd1;
              rsp_ok <= 1'b1;
              rsp_level <= alloc_level;
              rsp_valid <= 1'b1;
            end
            for (int i = 0; i < 4; i++) begin
              a_key[i] <= grown_key[i];
              a_ptr[i] <= grown_ptr[i];
            end
            a_count <= a_count + 3'd1;
            insert_kept <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_ALLOC_POP: begin
          new_node <= node_head;
          node_head <= links_rdata[7:0];
          state <= alloc_return;
        end

        S_SPLIT_LEFT: begin
          right_index <= new_node;
          state <= S_SPLIT_RIGHT;
        end

        // an insert whose walk read the leaf's parent inserts into it without a read
        S_SPLIT_RIGHT: begin
          if (!left_written) begin
            fix_level[0] <= a_ptr[4];
            fix_leaf <= right_index;
            moved_step <= {1'b0, a_leaf};
          end
          parent_held <= 1'b0;
          if (parent_held && a_leaf && (op == OP_INSERT)) begin
            insert_key <= a_key[3];
            insert_ptr <= right_index;
            insert_pos <= {1'b0, path_pos[depth - 3'd1]} + 3'd1;
            depth <= depth - 3'd1;
            parent_from_held <= 1'b1;
            state <= S_INSERT_PARENT;
          end else begin
            state <= S_INSERT_UP;
          end
        end

        S_INSERT_UP: begin
          if (depth != 3'd0) begin
            insert_key <= a_key[3];
            insert_ptr <= right_index;
            insert_pos <= {1'b0, path_pos[depth - 3'd1]} + 3'd1;
            depth <= depth - 3'd1;
            state <= S_INSERT_PARENT;
          end
        end

        // the second moved level of a split whose left half was written early
        S_INSERT_PARENT: begin
          parent_from_held <= 1'b0;
          if (left_written) begin
            left_written <= 1'b0;
            fix_level[0] <= a_ptr[4];
            moved_step <= 2'b01;
          end
          if (parent_count[2]) begin
            a_index <= path_node[depth];
            for (int i = 0; i < 5; i++) begin
              a_key[i] <= grown_key[i];
              a_ptr[i] <= grown_ptr[i];
            end
            a_count <= 3'd5;
            a_leaf <= 1'b0;
            a_next <= 8'd0;
            a_next_valid <= 1'b0;
          end
        end

        S_INSERT_ROOT: begin
          root <= new_node;
          leaf_depth <= leaf_depth + 3'd1;
        end

        S_DELETE_RECORD: begin
          a_index <= levels_rdata[53:46];
          leaf_is_root <= levels_rdata[53:46] == root;
          state <= S_DELETE_KEY;
        end

        // the leaf is kept with the key removed, so a walk only collects the path
        S_DELETE_KEY: begin
          walk_key <= read_match_key;
          fix_count <= 2'd0;
          if (read_match) begin
            level_head <= level;
            for (int i = 0; i < 4; i++) begin
              a_key[i] <= shrunk_key[i];
              a_ptr[i] <= shrunk_ptr[i];
            end
            a_count <= read_count - 3'd1;
            a_leaf <= 1'b1;
            a_next <= read_next;
            a_next_valid <= read_next_valid;
            successor_ok <= !read_match_last || read_next_valid;
            successor_next <= read_match_last && read_next_valid;
            successor_key <= read_after_key;
            successor_level <= read_after_ptr;
            state <= S_DELETE_LEAF;
          end else begin
            rsp_valid <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_DELETE_LEAF: begin
          if ((a_count == 3'd0) && leaf_is_root) begin
            node_head <= a_index;
            root_valid <= 1'b0;
          end
          hop_node <= read_next;
          hop_valid <= read_next_valid;
          if (successor_next && (read_count == 3'd0)) begin
            if (!read_next_valid) begin
              successor_ok <= 1'b0;
              successor_next <= 1'b0;
            end
            state <= S_DELETE_HOP;
          end else begin
            state <= S_IDLE;
          end
        end

        S_DELETE_HOP: begin
          state <= hop_valid ? S_DELETE_NEXT : S_IDLE;
        end

        S_DELETE_NEXT: begin
          if ((read_count == 3'd0) && !read_next_valid) begin
            successor_ok <= 1'b0;
            successor_next <= 1'b0;
            hop_valid <= 1'b0;
            state <= S_DELETE_HOP;
          end else if (read_count != 3'd0) begin
            state <= S_IDLE;
          end
        end

        S_DELETE_NODE: begin
          fix_count <= 2'd0;
          if (depth == 3'd0) begin
            if (a_count == 3'd1) begin
              node_head <= a_index;
              root <= a_ptr[0];
              leaf_depth <= leaf_depth - 3'd1;
            end
            state <= S_IDLE;
          end else if (a_count >= 3'd2) begin
            state <= S_IDLE;
          end else if (a_leaf) begin
            sibling_left <= parent_pos != 2'd0;
            b_index <= held_sibling;
            state <= S_DELETE_SIBLING;
          end else begin
            state <= S_DELETE_PARENT;
          end
        end

        S_DELETE_PARENT: begin
          p_index <= path_node[depth - 3'd1];
          for (int i = 0; i < 4; i++) begin
            p_key[i] <= read_key[i];
            p_ptr[i] <= read_ptr[i];
          end
          p_count <= read_count;
          sibling_left <= parent_pos != 2'd0;
          b_index <= (parent_pos != 2'd0) ? read_ptr[parent_pos - 2'd1] : read_ptr[1];
          state <= S_DELETE_SIBLING;
        end

        S_DELETE_SIBLING: begin
          for (int i = 0; i < 4; i++) begin
            b_key[i] <= read_key[i];
            b_ptr[i] <= read_ptr[i];
          end
          b_count <= read_count;
          b_next <= read_next;
          b_next_valid <= read_next_valid;
          state <= S_DELETE_FIX;
        end

        // internal nodes take the parent separator as the key of a moved first entry
        S_DELETE_FIX: begin
          if (successor_next) begin
            successor_key <= read_key[0];
            successor_level <= read_ptr[0];
            successor_next <= 1'b0;
          end
          fix_leaf <= a_index;
          fix_level[0] <= moved_ptr;
          fix_level[1] <= b_ptr[1];
          borrowing <= borrow;
          // a leaf may hold one key or none, and its sibling one to four
          if (borrow) begin
            fix_count <= {1'b0, a_leaf};
            b_count <= b_count - 3'd1;
            a_count <= a_count + 3'd1;
            if (sibling_left) begin
              a_key[0] <= moved_key;
              a_ptr[0] <= moved_ptr;
              a_key[1] <= a_leaf ? a_key[0] : left_separator;
              a_ptr[1] <= a_ptr[0];
              p_key[parent_pos] <= moved_key;
            end else begin
              if (a_leaf && (a_count == 3'd0)) begin
                a_key[0] <= moved_key;
                a_ptr[0] <= moved_ptr;
              end else begin
                a_key[1] <= a_leaf ? moved_key : right_separator;
                a_ptr[1] <= moved_ptr;
              end
              for (int i = 0; i < 3; i++) begin
                b_key[i] <= b_key[i + 1];
                b_ptr[i] <= b_ptr[i + 1];
              end
              p_key[parent_pos + 2'd1] <= b_key[1];
            end
          end else begin
            a_count <= a_count + b_count;
            if (sibling_left) begin
              fix_count <= a_leaf ? a_count[1:0] : 2'd0;
              fix_level[0] <= a_ptr[0];
              fix_leaf <= b_index;
              a_index <= b_index;
              free_index <= a_index;
              for (int i = 0; i < 3; i++) begin
                if (3'(i) < b_count) begin
                  a_key[i] <= b_key[i];
                  a_ptr[i] <= b_ptr[i];
                end else if (3'(i) == b_count) begin
                  a_key[i] <= a_leaf ? a_key[0] : left_separator;
                  a_ptr[i] <= a_ptr[0];
                end
              end
              for (int i = 0; i < 4; i++) begin
                if (i >= parent_pos) begin
                  p_key[i] <= (i < 3) ? p_key[(i + 1) % 4] : p_key[3];
                  p_ptr[i] <= (i < 3) ? p_ptr[(i + 1) % 4] : p_ptr[3];
                end
              end
            end else begin
              fix_count <= a_leaf ? b_count[1:0] : 2'd0;
              fix_level[0] <= b_ptr[0];
              free_index <= b_index;
              if (a_leaf && (a_count == 3'd0)) begin
                a_key[0] <= b_key[0];
                a_ptr[0] <= b_ptr[0];
                a_key[1] <= b_key[1];
                a_ptr[1] <= b_ptr[1];
              end else begin
                a_key[1] <= a_leaf ? b_key[0] : right_separator;
                a_ptr[1] <= b_ptr[0];
                a_key[2] <= b_key[1];
                a_ptr[2] <= b_ptr[1];
              end
              a_next <= b_next;
              a_next_valid <= b_next_valid;
              for (int i = 0; i < 4; i++) begin
                if (i > parent_pos) begin
                  p_key[i] <= (i < 3) ? p_key[(i + 1) % 4] : p_key[3];
                  p_ptr[i] <= (i < 3) ? p_ptr[(i + 1) % 4] : p_ptr[3];
                end
              end
            end
            p_count <= p_count - 3'd1;
          end
          state <= S_WRITE_A;
        end

        S_WRITE_A: begin
          state <= borrowing ? S_WRITE_B : S_FREE_NODE;
        end

        S_WRITE_B: begin
          if (fix_now) begin
            fix_level[0] <= fix_level[1];
            fix_count <= fix_count - 2'd1;
          end
          state <= S_WRITE_P;
        end

        S_WRITE_P: begin
          state <= S_IDLE;
        end

        S_FREE_NODE: begin
          node_head <= free_index;
          if (fix_now) begin
            fix_level[0] <= fix_level[1];
            fix_count <= fix_count - 2'd1;
          end
          state <= S_DELETE_UP;
        end

        S_DELETE_SUCC: begin
          state <= S_DELETE_DONE;
        end

        S_DELETE_DONE: begin
          rsp_record <= levels_rdata;
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end

        S_DELETE_UP: begin
          a_index <= p_index;
          for (int i = 0; i < 4; i++) begin
            a_key[i] <= p_key[i];
            a_ptr[i] <= p_ptr[i];
          end
          a_count <= p_count;
          a_leaf <= 1'b0;
          a_next <= 8'd0;
          a_next_valid <= 1'b0;
          depth <= depth - 3'd1;
          state <= S_DELETE_NODE;
        end

        S_MOVE_CHECK: begin
        end

        S_MOVE_OLD: begin
          state <= S_MOVE_SHRINK;
        end

        // old leaf written without the level, and a leaf left with one key recorded
        S_MOVE_SHRINK: begin
          successor_ok <= !read_match_last || read_next_valid;
          successor_next <= read_match_last && read_next_valid;
          successor_key <= read_after_key;
          successor_level <= read_after_ptr;
          move_node <= read_next;
          if (a_count == 3'd5)
            state <= S_MOVE_GROW;
          else if (move_best)
            state <= S_MOVE_NEXT;
          else
            state <= S_IDLE;
        end

        S_MOVE_NEXT: begin
          state <= S_MOVE_BEST;
        end

        // an empty next leaf is passed over
        S_MOVE_BEST: begin
          if (successor_next && (read_count == 3'd0)) begin
            if (read_next_valid) begin
              move_node <= read_next;
              state <= S_MOVE_NEXT;
            end else begin
              successor_ok <= 1'b0;
              successor_next <= 1'b0;
            end
          end else begin
            if (successor_lower) begin
              rsp_key <= after_key;
              rsp_level <= after_level;
            end
            state <= S_DELETE_SUCC;
          end
        end

        S_REBALANCE: begin
          walk_key <= read_key[0];
          for (int i = 0; i < 4; i++) begin
            a_key[i] <= read_key[i];
            a_ptr[i] <= read_ptr[i];
          end
          a_count <= read_count;
          a_leaf <= 1'b1;
          a_next <= read_next;
          a_next_valid <= read_next_valid;
          state <= S_WALK;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // a node from the free list costs a read of its link word first
      if (alloc_now) begin
        if (node_mark[8] && node_free_held) begin
          new_node <= node_head;
          node_head <= links_rdata[7:0];
          state <= alloc_next;
        end else if (node_mark[8]) begin
          alloc_return <= alloc_next;
          state <= S_ALLOC_POP;
        end else begin
          new_node <= node_mark[7:0];
          node_mark <= node_mark + 9'd1;
          state <= alloc_next;
        end
      end

      // the order is alone when the record's head and tail are its slot
      if (move_edit) begin
        rsp_ok <= move_ok;
        rsp_record <= move_ok ? move_record : levels_rdata;
        move_node <= levels_rdata[53:46];
        if (!move_ok) begin
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end else if (!check_here) begin
          rsp_valid <= !check_best;
          state <= S_MOVE_OLD;
        end else if (check_alone_next) begin
          rsp_key <= after_key;
          rsp_level <= after_level;
          rsp_record <= levels_rdata;
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end else if (check_best && !check_alone && successor_lower) begin
          rsp_key <= after_key;
          rsp_level <= after_level;
          state <= S_DELETE_SUCC;
        end else begin
          rsp_valid <= 1'b1;
          state <= S_IDLE;
        end
      end

      if (move_edit) begin
        for (int i = 0; i < 5; i++) begin
          a_key[i] <= grown_key[i];
          a_ptr[i] <= grown_ptr[i];
        end
        a_count <= a_count + 3'(!kept_match);
        move_checking <= 1'b0;
        successor_ok <= !kept_match_last;
        successor_next <= 1'b0;
        successor_key <= a_key[kept_match_pos + 2'd1];
        successor_level <= a_ptr[kept_match_pos + 2'd1];
      end

      if (insert_done) begin
        if (op != OP_MOVE) begin
          if (!answered) begin
            level_count <= level_count + 9'd1;
            rsp_ok <= 1'b1;
            rsp_level <= new_level;
            rsp_valid <= 1'b1;
          end
          state <= S_IDLE;
        end else begin
          state <= move_best ? S_MOVE_NEXT : S_IDLE;
        end
      end

      if (delete_done && rebalance) begin
        rebalance <= 1'b0;
      end else if (delete_done) begin
        level_count <= level_count - 9'd1;
        rsp_ok <= successor_ok;
        rsp_key <= done_key;
        rsp_level <= done_level;
        if (!succ_read) begin
          rsp_valid <= 1'b1;
        end else if (succ_read_now) begin
          state <= S_DELETE_DONE;
        end else begin
          state <= S_DELETE_SUCC;
        end
      end
    end
  end

  // a request offered while the unit was busy
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_waited <= 1'b0;
    else
      req_waited <= req_valid && !start;
  end

  // thin leaves, from every node word written and every node freed, and the nodes in use.
  // A write's flag is registered and applied a cycle later, to keep the write data of the
  // node macro out of the flag update. One thin leaf at most is then not yet counted when
  // a request is taken, which the node bound allows.
  logic       thin_write;
  logic [7:0] thin_node;
  logic       thin_value;
  logic       thin_write_q;
  logic [7:0] thin_node_q;
  logic       thin_value_q;
  logic       node_freed;

  always_comb begin
    thin_write = 1'b0;
    thin_node = keys_addr;
    thin_value = keys_wdata[87] && (keys_wdata[86:84] < 3'd2) && (leaf_depth != 3'd0);
    if (keys_ce && keys_we) begin
      thin_write = 1'b1;
    end else if (state == S_FREE_NODE) begin
      thin_write = 1'b1;
      thin_node = free_index;
      thin_value = 1'b0;
    end else if ((state == S_DELETE_NODE) && (depth == 3'd0) && (a_count == 3'd1) && (leaf_depth == 3'd1)) begin
      thin_write = 1'b1;
      thin_node = a_ptr[0];
      thin_value = 1'b0;
    end
  end
  assign node_freed = (state == S_FREE_NODE) || ((state == S_DELETE_LEAF) && (a_count == 3'd0) && leaf_is_root)
                    || ((state == S_DELETE_NODE) && (depth == 3'd0) && (a_count == 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thin <= 256'd0;
      thin_count <= 9'd0;
      thin_write_q <= 1'b0;
      nodes_used <= 9'd0;
      idle_run <= 4'd0;
    end else begin
      thin_write_q <= thin_write;
      thin_node_q <= thin_node;
      thin_value_q <= thin_value;
      if (thin_write_q) begin
        thin[thin_node_q] <= thin_value_q;
        if (thin_value_q && !thin[thin_node_q])
          thin_count <= thin_count + 9'd1;
        else if (!thin_value_q && thin[thin_node_q])
          thin_count <= thin_count - 9'd1;
      end
      if (alloc_now)
        nodes_used <= nodes_used + 9'd1;
      else if (node_freed)
        nodes_used <= nodes_used - 9'd1;
      if (idle && !req_valid)
        idle_run <= (idle_run == 4'd15) ? 4'd15 : idle_run + 4'd1;
      else
        idle_run <= 4'd0;
    end
  end

  // first empty leaf that a delete passed, rebalanced in the idle cycle after
  // the delete, before the tree takes a request, so the leaf is still empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_valid <= 1'b0;
    end else if (delete_done && !rebalance && ((state == S_DELETE_HOP) || (state == S_DELETE_NEXT))) begin
      hot_valid <= 1'b1;
      hot_leaf <= a_next;
    end else if (idle && rebalance_go && !start && hot_go) begin
      hot_valid <= 1'b0;
    end
  end

  // lowest thin leaf, registered. A pick whose leaf was filled in the last
  // cycles finds two keys or more at its parent and ends without a change;
  // a freed leaf's flag is clear before its rebalance could end.
  always_ff @(posedge clk) begin
    thin_pick <= 8'd0;
    thin_picked <= |thin;
    for (int i = 255; i >= 0; i--) begin
      if (thin[i])
        thin_pick <= 8'(i);
    end
  end
  assign thin_any = thin_count != 9'd0;

  // any other access of the link macro, or a change of the head, drops the held node free word
  always_ff @(posedge clk) begin
    if (!rst_n || alloc_now || (state == S_ALLOC_POP))
      node_free_held <= 1'b0;
    else if (links_ce)
      node_free_held <= node_fetch;
  end

  // any other access of the level macro replaces the free word or the held record on its read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_held <= 1'b0;
      record_held <= 1'b0;
    end else if (levels_ce) begin
      free_held <= free_fetch;
      record_held <= prefetch_now;
    end
    if (prefetch_now)
      held_level <= req_level;
  end

  // root copy, from every write of the root and from a walk that reads it
  logic root_write;
  logic root_read;
  logic root_lost;

  // each address a state can write is compared with the root ahead of the
  // state select, to keep the address mux out of the compare
  logic root_at_address;

  always_comb begin
    case (state)
      S_INSERT_ROOT: begin
        root_at_address = 1'b1;
      end
      S_INSERT_EMPTY: begin
        root_at_address = new_node == root;
      end
      S_INSERT_PARENT: begin
        root_at_address = path_node[depth] == root;
      end
      S_SPLIT_RIGHT: begin
        root_at_address = right_index == root;
      end
      S_WRITE_B: begin
        root_at_address = b_index == root;
      end
      S_WRITE_P: begin
        root_at_address = p_index == root;
      end
      S_MOVE_SHRINK: begin
        root_at_address = move_node == root;
      end
      default: begin
        root_at_address = a_index == root;
      end
    endcase
  end

  // an insert written as it is taken writes a leaf, and a root leaf has no copy
  assign root_write = keys_we && !idle && root_at_address;
  assign root_read = (state == S_WALK) && (depth == 3'd0);
  assign root_lost = (state == S_INSERT_EMPTY) || ((state == S_DELETE_LEAF) && (a_count == 3'd0) && leaf_is_root)
                   || ((state == S_DELETE_NODE) && (depth == 3'd0) && (a_count == 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || root_lost) begin
      root_copy_valid <= 1'b0;
    end else if (root_write) begin
      root_copy_valid <= !write_leaf;
      root_copy_count <= write_count;
      for (int i = 0; i < 4; i++) begin
        root_copy_ptr[i] <= write_ptr[i];
        if (i > 0)
          root_copy_key[i] <= write_key[i];
      end
    end else if (root_read) begin
      root_copy_valid <= !read_leaf;
      root_copy_count <= read_count;
      for (int i = 0; i < 4; i++) begin
        root_copy_ptr[i] <= read_ptr[i];
        if (i > 0)
          root_copy_key[i] <= read_key[i];
      end
    end
  end

  // child copies, each loaded by a walk that reads its node below a valid
  // root copy and cleared by any write of that node, so that they take
  // only read data. A write of the root, whose pointers they follow, clears
  // them all, and so does every loss of the root copy. A walk that reads the
  // root from the SRAM while the copy is valid reads the same word, so it
  // keeps them. Requests write only leaves as they are taken, and the write
  // address of every other state comes from flops, so the take's compare
  // stays off the clear.
  logic [7:0] write_node;
  logic [3:0] child_write;
  logic       child_read;

  always_comb begin
    case (state)
      S_INSERT_EMPTY,
      S_INSERT_ROOT: begin
        write_node = new_node;
      end
      S_INSERT_PARENT: begin
        write_node = path_node[depth];
      end
      S_FREE_NODE: begin
        write_node = free_index;
      end
      S_SPLIT_RIGHT: begin
        write_node = right_index;
      end
      S_WRITE_B: begin
        write_node = b_index;
      end
      S_WRITE_P: begin
        write_node = p_index;
      end
      S_MOVE_SHRINK: begin
        write_node = move_node;
      end
      default: begin
        write_node = a_index;
      end
    endcase
    for (int c = 0; c < 4; c++)
      child_write[c] = (keys_we || links_we) && !idle && (write_node == root_copy_ptr[c]);
  end
  assign child_read = (state == S_WALK) && (depth == 3'd1) && root_copy_valid && !read_leaf
                    && (path_node[1] == root_copy_ptr[path_pos[0]]);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || root_lost || root_write || (root_read && !root_copy_valid) || child_write[c]) begin
        child_copy_valid[c] <= 1'b0;
      end else if (child_read && (path_pos[0] == 2'(c))) begin
        child_copy_valid[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (child_read && (path_pos[0] == 2'(c))) begin
        child_copy_count[c] <= read_count;
        for (int i = 0; i < 4; i++) begin
          child_copy_ptr[c][i] <= read_ptr[i];
          if (i > 0)
            child_copy_key[c][i] <= read_key[i];
        end
      end
    end
  end

endmodule

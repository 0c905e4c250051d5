module mce_core_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_done,
  input  logic [31:0]  halt,

  // command queue
  input  logic         cmd_valid,
  input  logic [164:0] cmd_data,
  output logic         cmd_pop,

  // order-ID hash
  output logic         look_valid,
  output logic [31:0]  look_id,
  input  logic [7:0]   look_hit,
  input  logic [79:0]  look_slot,
  input  logic         look_full,
  output logic         del_valid,
  output logic [31:0]  del_id,
  output logic [9:0]   del_slot,
  input  logic         del_busy,
  input  logic         look_block,
  output logic         ins_valid,
  output logic [9:0]   ins_slot,

  // order store
  output logic         rd_valid,
  output logic [9:0]   rd_slot,
  input  logic [127:0] rd_word,
  output logic [31:0]  match_id,
  input  logic         rd_match,
  output logic         wr_valid,
  output logic [9:0]   wr_slot,
  output logic [127:0] wr_word,
  input  logic         alloc_ready,
  input  logic [9:0]   alloc_slot,
  output logic         alloc_take,
  output logic         free_valid,
  output logic [9:0]   free_slot,
  input  logic [10:0]  order_count,

  // best prices and owner of the next command's book
  output logic [4:0]   load_book,
  input  logic [1:0]   load_valid,
  input  logic [31:0]  load_price,
  input  logic [51:0]  load_quantity,
  input  logic [15:0]  load_level,
  input  logic [19:0]  load_head,
  input  logic [19:0]  load_tail,
  input  logic [7:0]   load_owner,
  output logic         best_write,
  output logic [4:0]   best_book,
  output logic         best_side,
  output logic         best_write_valid,
  output logic [15:0]  best_write_price,
  output logic [25:0]  best_write_quantity,
  output logic [7:0]   best_write_level,
  output logic [9:0]   best_write_head,
  output logic [9:0]   best_write_tail,
  output logic         owner_write,
  output logic [4:0]   owner_book,
  output logic [7:0]   owner_instrument,

  // price-level trees, index 0 bid and 1 ask
  output logic [1:0]   tree_req_valid,
  input  logic [1:0]   tree_req_ready,
  output logic [2:0]   tree_req_op [2],
  output logic [20:0]  tree_req_key [2],
  output logic [7:0]   tree_req_level [2],
  output logic [63:0]  tree_req_record [2],
  input  logic [1:0]   tree_rsp_valid,
  input  logic [1:0]   tree_hit_next,
  input  logic [1:0]   tree_rsp_ok,
  input  logic [20:0]  tree_rsp_key [2],
  input  logic [7:0]   tree_rsp_level [2],
  input  logic [63:0]  tree_rsp_record [2],
  input  logic [8:0]   level_count [2],
  output logic [1:0]   level_write_valid,
  input  logic [1:0]   level_write_ready,
  output logic [7:0]   level_write_index [2],
  output logic [45:0]  level_write_record [2],

  // reports
  output logic         rpt_push,
  output logic [127:0] rpt_word,
  input  logic         rpt_space,
  output logic         upd_push,
  output logic [95:0]  upd_word,
  input  logic         upd_space,
  output logic         upd_reserve,
  input  logic [1:0]   upd_reserve_index,
  output logic         upd_fill,
  output logic [1:0]   upd_fill_index,
  output logic [95:0]  upd_fill_word,
  output logic         upd_fill_keep,

  output logic         command_done,
  output logic         command_rejected
);

  import mce_pkg::*;

  localparam logic [2:0] TREE_FIND = 3'd1;
  localparam logic [2:0] TREE_INSERT = 3'd2;
  localparam logic [2:0] TREE_DELETE = 3'd3;
  localparam logic [2:0] TREE_READ = 3'd4;
  localparam logic [2:0] TREE_DELETE_READ = 3'd6;
  localparam logic [2:0] TREE_MOVE = 3'd7;

  // order word fields
  function automatic logic [31:0] w_id(input logic [127:0] w);
    w_id = w[31:0];
  endfunction
  function automatic logic [15:0] w_qty(input logic [127:0] w);
    w_qty = w[47:32];
  endfunction
  function automatic logic [9:0] w_next(input logic [127:0] w);
    w_next = w[101:92];
  endfunction
  function automatic logic [9:0] w_prev(input logic [127:0] w);
    w_prev = w[111:102];
  endfunction
  function automatic logic [7:0] w_level(input logic [127:0] w);
    w_level = w[119:112];
  endfunction
  function automatic logic w_side(input logic [127:0] w);
    w_side = w[120];
  endfunction
  function automatic logic [4:0] w_book(input logic [127:0] w);
    w_book = w[125:121];
  endfunction

  // level record fields
  function automatic logic [9:0] l_head(input logic [63:0] r);
    l_head = r[9:0];
  endfunction
  function automatic logic [9:0] l_tail(input logic [63:0] r);
    l_tail = r[19:10];
  endfunction
  function automatic logic [25:0] l_agg(input logic [63:0] r);
    l_agg = r[45:20];
  endfunction
  function automatic logic [63:0] l_make(input logic [9:0] head, input logic [9:0] tail, input logic [25:0] agg);
    l_make = {18'd0, agg, tail, head};
  endfunction

  // asks keep the price, bids invert it, so the best is the smallest key
  function automatic logic [15:0] key_price(input logic side, input logic [15:0] price);
    key_price = side ? price : ~price;
  endfunction

  typedef enum logic [5:0] {
    IDLE,
    LOOK,
    CHECK,
    CONF_CMP,
    DECIDE,
    M_HEAD,
    M_ORDER,
    M_TRADE,
    M_DEL_WAIT,
    M_NEXT,
    AFTER_MATCH,
    REST,
    R_READ_WAIT,
    R_APPEND,
    R_TAIL_WR,
    R_NEW_WR,
    U_LEVEL,
    U_APPLY,
    U_GOT,
    U_PREV,
    U_PREV_WR,
    U_NEXT,
    U_NEXT_WR,
    U_DEL_WAIT,
    U_END,
    I_LEVEL,
    I_APPLY,
    V_WAIT,
    ACK
  } state_t;

  state_t state;

  // command
  logic [2:0]  cmd_op;
  logic        cmd_side;
  logic [7:0]  cmd_instr;
  logic [31:0] cmd_id;
  logic [15:0] cmd_price;
  logic [15:0] cmd_qty;
  logic [11:0] cmd_part;
  logic [4:0]  cmd_book;
  logic [31:0] cmd_seq;
  logic        own;
  logic        opp;

  assign own = cmd_side;
  assign match_id = cmd_id;
  assign opp = !cmd_side;
  assign load_book = cmd_data[ORD_BOOK_HI:ORD_BOOK_LO];
  assign owner_book = cmd_book;

  // both sides of the command's book, own side first, loaded at the dequeue
  // and kept up to date here, so that no 32-way read or side select sits in
  // front of the match logic
  logic [1:0]  near_valid;
  logic [15:0] near_price [2];
  logic [25:0] near_quantity [2];
  logic [7:0]  near_level [2];
  logic [9:0]  near_head [2];
  logic [9:0]  near_tail [2];
  logic [7:0]  owner;

  // the same by side, bid first
  logic [1:0]  best_valid;
  logic [31:0] best_price;
  logic [51:0] best_quantity;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      best_valid[s] = near_valid[1'(s) != cmd_side];
      best_price[16*s +: 16] = near_price[1'(s) != cmd_side];
      best_quantity[26*s +: 26] = near_quantity[1'(s) != cmd_side];
    end
  end

  // working state
  logic [3:0]   early_reject;
  logic [7:0]   hits;
  logic         found;
  logic [9:0]   found_slot;
  logic [127:0] found_word;
  logic         find_ok;
  logic [7:0]   find_level;
  logic [63:0]  find_record;
  logic         moved;
  logic         old_deleted;
  logic [15:0]  remaining;
  logic [15:0]  filled;
  logic         hash_full;
  logic         store_full;
  logic         find_pending;
  logic         find_started;
  logic         new_written;
  logic         find_done;
  logic [127:0] rest_word;
  logic [63:0]  work_record;
  logic [9:0]   rest_slot;
  logic         unlink_head;
  logic         unlink_tail;
  logic [3:0]   status;
  logic [15:0]  ack_quantity;
  logic [3:0]   ack_reason;
  logic [83:0]  snapshot;
  logic         move_best;
  logic         move_got;
  logic         move_ok;
  logic [20:0]  move_key;
  logic [7:0]   move_level;
  logic [63:0]  move_record;
  logic         spec_go;
  logic         spec_sent;
  logic         spec_done;
  logic         spec_ok;
  logic         spec_taken;
  logic         spec_known;
  logic         spec_got;
  logic [1:0]   spec_cancel;
  logic         spec_post;
  logic         spec_hit;
  logic         spec_ahead;
  logic [1:0]   spec_pass;
  logic         spec_quick;
  logic [127:0] spec_word;

  // tree request and response registers
  logic [1:0]  tq_valid;
  logic [2:0]  tq_op [2];
  logic [20:0] tq_key [2];
  logic [7:0]  tq_level [2];
  logic [63:0] tq_record [2];
  logic [1:0]  busy;
  logic [1:0]  busy_find;
  logic [1:0]  busy_move;
  logic [1:0]  busy_spec;
  logic [1:0]  tr_ok;
  logic [20:0] tr_key [2];
  logic [7:0]  tr_level [2];
  logic [63:0] tr_record [2];
  logic [1:0]  tree_idle;

  assign tree_req_valid = tq_valid;

  // a MOVE leaves the request register as the tree takes it, and a search
  // may enter in the same cycle, so that it is taken as the MOVE answers
  logic [1:0] move_leaving;

  always_comb begin
    for (int s = 0; s < 2; s++)
      move_leaving[s] = tq_valid[s] && (tq_op[s] == TREE_MOVE) && tree_req_ready[s];
  end
  assign tree_req_op = tq_op;
  assign tree_req_key = tq_key;
  assign tree_req_level = tq_level;
  assign tree_req_record = tq_record;

  // the record matters for INSERT and WRITE_LEVEL only, so it follows its
  // candidate while the request register is empty and no late select
  // reaches it
  logic [9:0] insert_slot;
  logic       move_best_now;
  logic       move_alone_now;

  assign insert_slot = (moved || (cmd_op == OP_MODIFY)) ? found_slot : alloc_slot;

  // bit 57 asks the tree to answer an insert as it is taken, because the
  // queue head is of the same book and waits for that answer
  logic next_same_book;

  assign next_same_book = cmd_valid && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] == cmd_book);

  // bit 54 marks the level of a MOVE as its book's best, and bit 55 that
  // the best entry shows its order alone; other requests ignore both
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!tq_valid[s] || spec_pass[s] || spec_cancel[s] || move_leaving[s]) begin
        tq_record[s] <= l_make(insert_slot, insert_slot, 26'(remaining))
                      | {6'd0, next_same_book, spec_go, move_alone_now, move_best_now, 54'd0};
      end
    end
  end
  assign tree_idle = ~busy & ~tq_valid;

  // level writes give no answer, so the last answer of a side stays in the
  // response registers while writes of other levels go on beside it
  logic [1:0] settled;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      settled[s] = !tq_valid[s] && !busy[s];
    end
  end

  // two posted inserts or level deletes per side complete here while later
  // commands of other books go on; a command of a pending book waits. The
  // entries are used in turn, the head entry of a side holds the older
  // request, and the names below show the head entry.
  logic [1:0]   entry_valid [2];
  logic [1:0]   entry_wait [2];
  logic [1:0]   entry_delete [2];
  logic [4:0]   entry_book [2][2];
  logic [1:0]   entry_best [2];
  logic [9:0]   entry_slot [2][2];
  logic [127:0] entry_word [2][2];
  logic [15:0]  entry_price [2][2];
  logic [25:0]  entry_quantity [2][2];
  logic [7:0]   entry_instr [2][2];
  logic [83:0]  entry_snapshot [2][2];
  logic [83:0]  entry_top [2][2];
  logic [1:0]   entry_got_ok [2];
  logic [20:0]  entry_got_key [2][2];
  logic [7:0]   entry_got_level [2][2];
  logic [45:0]  entry_got_record [2][2];
  logic [1:0]   entry_reserved [2];
  logic [1:0]   entry_update_index [2][2];
  logic [1:0]   head;
  logic [1:0]   pend;
  logic [1:0]   pend_delete;
  logic [4:0]   pend_book [2];
  logic [1:0]   pend_best;
  logic [9:0]   pend_slot [2];
  logic [127:0] pend_word [2];
  logic [15:0]  pend_price [2];
  logic [25:0]  pend_quantity [2];
  logic [7:0]   pend_instr [2];
  logic [83:0]  pend_snapshot [2];
  logic [83:0]  pend_top [2];
  logic [1:0]   pend_wait;
  logic [1:0]   pend_got_ok;
  logic [20:0]  pend_got_key [2];
  logic [7:0]   pend_got_level [2];
  logic [45:0]  pend_got_record [2];
  logic [1:0]   pend_rsp_ok;
  logic [20:0]  pend_rsp_key [2];
  logic [7:0]   pend_rsp_level [2];
  logic [45:0]  pend_rsp_record [2];
  logic [1:0]   find_free;
  logic [1:0]   find_free_next;
  logic [1:0]   pend_ready;
  logic [1:0]   pend_succ;
  logic [1:0]   pend_reserved;
  logic [1:0]   pend_update_index [2];
  logic [1:0]   act_want;
  logic [1:0]   pend_retire;
  logic         fs;

  // the other entry, queued behind the head entry in the tree
  logic [1:0]   queued;
  logic [1:0]   queued_wait;
  logic [1:0]   queued_answer;
  logic [4:0]   queued_book [2];
  logic [1:0]   post_free;
  logic [1:0]   level_room;
  logic [41:0]  pend_side_top;
  logic [83:0]  pend_top_new;
  logic         deferred;
  logic         deferred_side;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pend[i] = entry_valid[i][head[i]];
      pend_wait[i] = entry_wait[i][head[i]];
      pend_delete[i] = entry_delete[i][head[i]];
      pend_book[i] = entry_book[i][head[i]];
      pend_best[i] = entry_best[i][head[i]];
      pend_slot[i] = entry_slot[i][head[i]];
      pend_word[i] = entry_word[i][head[i]];
      pend_price[i] = entry_price[i][head[i]];
      pend_quantity[i] = entry_quantity[i][head[i]];
      pend_instr[i] = entry_instr[i][head[i]];
      pend_snapshot[i] = entry_snapshot[i][head[i]];
      pend_top[i] = entry_top[i][head[i]];
      pend_got_ok[i] = entry_got_ok[i][head[i]];
      pend_got_key[i] = entry_got_key[i][head[i]];
      pend_got_level[i] = entry_got_level[i][head[i]];
      pend_got_record[i] = entry_got_record[i][head[i]];
      pend_reserved[i] = entry_reserved[i][head[i]];
      pend_update_index[i] = entry_update_index[i][head[i]];
      queued[i] = entry_valid[i][!head[i]];
      queued_wait[i] = entry_wait[i][!head[i]];
      queued_book[i] = entry_book[i][!head[i]];

      // the completion can take the answer in the cycle it arrives
      pend_ready[i] = pend[i] && (!pend_wait[i] || tree_rsp_valid[i]);
      pend_rsp_ok[i] = pend_wait[i] ? tree_rsp_ok[i] : pend_got_ok[i];
      pend_rsp_key[i] = pend_wait[i] ? tree_rsp_key[i] : pend_got_key[i];
      pend_rsp_level[i] = pend_wait[i] ? tree_rsp_level[i] : pend_got_level[i];
      pend_rsp_record[i] = pend_wait[i] ? tree_rsp_record[i][45:0] : pend_got_record[i];
      pend_succ[i] = pend_rsp_ok[i] && (pend_rsp_key[i][20:16] == pend_book[i]);
      act_want[i] = pend_ready[i]
                  && (!pend_delete[i] || (pend_best[i] && pend_reserved[i]));
      pend_retire[i] = pend_ready[i] && ((pend_delete[i] && !pend_best[i]) || (fin_act && (fs == 1'(i))));
      queued_answer[i] = tree_rsp_valid[i] && !pend_wait[i] && queued_wait[i];
    end
  end

  assign fs = !act_want[0];
  logic [1:0]   tree_free;
  logic         main_safe;
  logic         fin_act;

  logic [1:0]  wb_valid;
  logic [4:0]  wb_book [2];
  logic [7:0]  wb_level [2];
  logic [63:0] wb_record [2];
  logic [1:0]  wb_drain;

  // a buffered write goes to the tree's level write port, which takes it
  // while the tree is idle or walks for a search
  assign wb_drain = wb_valid & ~tq_valid & ~pend & level_write_ready;
  assign level_write_valid = wb_valid & ~tq_valid & ~pend;
  assign level_write_index = wb_level;

  always_comb begin
    for (int s = 0; s < 2; s++)
      level_write_record[s] = wb_record[s][45:0];
  end
  assign tree_free = tree_idle & ~pend & ~wb_valid;
  assign pend_side_top = pend_succ[fs] ? {key_price(fs, pend_rsp_key[fs][15:0]), l_agg(64'(pend_rsp_record[fs]))} : 42'd0;

  // a search may queue behind a level write or a posted request, because the
  // tree answers in order and the posted request keeps its own copy of the
  // answer. It may also pass a buffered level write of another book, which
  // cannot change what the search finds.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      find_free[i] = !tq_valid[i] && (!wb_valid[i] || (wb_book[i] != cmd_book))
                   && (pend[i] ? (!busy[i] || pend_wait[i] || queued_wait[i])
                               : (!busy[i] || busy_move[i]));
      find_free_next[i] = (!wb_valid[i] || (wb_book[i] != cmd_data[ORD_BOOK_HI:ORD_BOOK_LO]))
                        && ((!tq_valid[i] && (pend[i] ? (!busy[i] || pend_wait[i] || queued_wait[i] || busy_spec[i])
                                                      : (!busy[i] || busy_move[i] || busy_spec[i])))
                            || spec_pass[i] || spec_cancel[i] || move_leaving[i]);
    end
  end

  // a request is posted on a free side, or queued behind the one posted
  // request while the tree works on nothing else; a queued insert may add a
  // second level before the decision sees it in the count
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      post_free[i] = tree_free[i]
                   || (pend[i] && !queued[i] && !tq_valid[i] && !wb_valid[i] && (!busy[i] || pend_wait[i]));
      level_room[i] = level_count[i] < (queued[i] ? 9'd254 : 9'd255);
    end
  end
  assign pend_top_new = fs ? {pend_top[fs][83:42], pend_side_top} : {pend_side_top, pend_top[fs][41:0]};

  // best of the command's book
  logic [15:0] own_price;
  logic [15:0] opp_price;
  logic [25:0] own_quantity;
  logic [25:0] opp_quantity;
  logic [7:0]  own_level;
  logic [7:0]  opp_level;
  logic [9:0]  own_head;
  logic [9:0]  opp_head;
  logic [9:0]  own_tail;
  logic [9:0]  opp_tail;
  logic        own_valid;
  logic        opp_valid;
  logic        crosses;

  assign own_price = near_price[0];
  assign opp_price = near_price[1];
  assign own_quantity = near_quantity[0];
  assign opp_quantity = near_quantity[1];
  assign own_level = near_level[0];
  assign opp_level = near_level[1];
  assign own_head = near_head[0];
  assign opp_head = near_head[1];
  assign own_tail = near_tail[0];
  assign opp_tail = near_tail[1];
  assign own_valid = near_valid[0];
  assign opp_valid = near_valid[1];
  assign crosses = opp_valid && (cmd_side ? (opp_price >= cmd_price) : (opp_price <= cmd_price));

  // top of book as reported
  logic [83:0] top_now;

  assign top_now = {best_valid[0] ? best_price[15:0] : 16'd0,
                    best_valid[0] ? best_quantity[25:0] : 26'd0,
                    best_valid[1] ? best_price[31:16] : 16'd0,
                    best_valid[1] ? best_quantity[51:26] : 26'd0};

  // side of the order being unlinked
  logic        unlink_side;
  logic [15:0] unlink_best_price;
  logic [25:0] unlink_best_quantity;
  logic [7:0]  unlink_best_level;
  logic [9:0]  unlink_best_head;
  logic [9:0]  unlink_best_tail;
  logic        unlink_best_valid;

  // side of the found order relative to the command
  logic found_near;

  assign unlink_side = w_side(found_word);
  assign unlink_best_price = near_price[found_near];
  assign unlink_best_quantity = near_quantity[found_near];
  assign unlink_best_level = near_level[found_near];
  assign unlink_best_head = near_head[found_near];
  assign unlink_best_tail = near_tail[found_near];
  assign unlink_best_valid = near_valid[found_near] && (unlink_best_level == w_level(found_word));

  // the unlink waits for its side's write buffer to empty, because a level
  // write posted behind a waiting buffer would overwrite the older one
  logic unlink_go;

  assign unlink_go = tree_idle[unlink_side] && !wb_valid[unlink_side];

  // the best quantity less the unlinked order, registered every cycle: the
  // order word and the best entry of the book are unchanged from the ID
  // compare until the unlink writes them
  logic [25:0] unlink_left;

  always_ff @(posedge clk) begin
    unlink_left <= unlink_best_quantity - 26'(w_qty(found_word));
  end

  logic is_head;
  logic is_tail;

  assign is_head = found_slot == l_head(work_record);
  assign is_tail = found_slot == l_tail(work_record);

  // lowest pending hash hit
  logic [7:0] hit_pending;
  logic [2:0] hit_index;

  assign hit_pending = (state == CHECK) ? look_hit : hits;

  always_comb begin
    hit_index = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (hit_pending[e]) begin
        hit_index = 3'(e);
      end
    end
  end

  // trade against the head order. Both compares of its quantity are
  // registered as the order is read, because the trade arithmetic and the
  // best write follow them in the same cycle.
  logic [15:0] trade;
  logic        head_leaves;
  logic        head_equal;

  assign trade = head_leaves ? w_qty(rest_word) : remaining;

  logic level_exists;

  // a new order better than its own best needs a new level, one at the best
  // price joins the best level from the flops, so only the rest search the tree
  logic        new_better;
  logic        new_at_best;
  logic        level_known;
  logic        level_found;
  logic [7:0]  level_index;
  logic [63:0] level_record;

  assign new_better = !own_valid || (key_price(own, cmd_price) < key_price(own, own_price));
  assign new_at_best = own_valid && (cmd_price == own_price);

  // the same from flags of the lookup cycle, for the decision of a new
  // order, before which the own best cannot change
  logic        first_crosses;
  logic        first_better;
  logic        first_at_best;
  logic        first_known;
  logic        first_found;
  logic [7:0]  first_index;
  logic [63:0] first_record;

  // own side status, selected by a second side flop of opposite polarity
  // to take load off cmd_side
  logic        own_bid;
  logic        mine_idle;
  logic        mine_written;
  logic        mine_buffered;
  logic        mine_post;
  logic        mine_room;
  logic [8:0]  mine_levels;
  logic        mine_ok;
  logic [7:0]  mine_level;
  logic [63:0] mine_record;

  assign mine_idle = own_bid ? settled[0] : settled[1];
  assign mine_written = own_bid ? (wb_valid[0] && !wb_drain[0]) : (wb_valid[1] && !wb_drain[1]);
  assign mine_buffered = own_bid ? wb_valid[0] : wb_valid[1];
  assign mine_post = own_bid ? post_free[0] : post_free[1];
  assign mine_room = own_bid ? level_room[0] : level_room[1];
  assign mine_levels = own_bid ? level_count[0] : level_count[1];
  assign mine_ok = own_bid ? tr_ok[0] : tr_ok[1];
  assign mine_level = own_bid ? tr_level[0] : tr_level[1];
  assign mine_record = own_bid ? tr_record[0] : tr_record[1];

  assign level_known = new_at_best || (!find_pending && mine_idle) || (new_better && mine_room);
  assign level_found = new_at_best || (!new_better && mine_ok);
  assign level_index = new_at_best ? own_level : mine_level;
  assign level_record = new_at_best ? l_make(own_head, own_tail, own_quantity) : mine_record;

  assign first_known = first_at_best || (!find_pending && mine_idle)
                     || (first_better && mine_room);
  assign first_found = first_at_best || (!first_better && mine_ok);
  assign first_index = first_at_best ? own_level : mine_level;
  assign first_record = first_at_best ? l_make(own_head, own_tail, own_quantity) : mine_record;
  logic can_pop;

  assign can_pop = cmd_valid && ahead_fresh && clear_done && !look_block
                 && !(pend[0] && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] == pend_book[0]))
                 && !(pend[1] && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] == pend_book[1]))
                 && !(queued[0] && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] == queued_book[0]))
                 && !(queued[1] && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] == queued_book[1]));

  // the completion takes the store and best ports while the main sequence
  // holds, but never in a state that uses read data of the previous cycle
  assign main_safe = (state != LOOK) && (state != CONF_CMP) && (state != M_ORDER)
                   && (state != R_TAIL_WR) && (state != U_PREV_WR) && (state != U_NEXT_WR);
  assign fin_act = main_safe && (act_want != 2'b00);

  logic [127:0] new_word;
  logic         post_delete;
  logic         ack_update;

  assign new_word = {2'd0, cmd_book, cmd_side, find_level, l_tail(find_record), 10'd0,
                     cmd_seq, cmd_part, remaining, cmd_id};
  assign post_delete = head_equal && (opp_head == opp_tail) && !queued[opp];

  logic trade_go;
  logic best_near;
  logic rest_go;
  logic rest_now;
  logic [127:0] rest_now_word;

  // rest in the decision cycle
  assign rest_now = (((state == CHECK) && (early_reject == 4'd0) && (look_hit == 8'd0)) || (state == DECIDE))
                  && (cmd_op == OP_NEW) && !found && !first_crosses && (first_known || spec_hit)
                  && !look_full && !order_count[10] && !(!first_found && mine_levels[8])
                  && !del_busy && alloc_ready
                  && (first_found ? !mine_written : mine_post) && (!spec_sent || spec_hit);
  assign rest_now_word = {2'd0, cmd_book, cmd_side, first_index, l_tail(first_record), 10'd0,
                          cmd_seq, cmd_part, remaining, cmd_id};

  // a rest behind the best whose search is still in the tree queues its
  // insert right behind the search, and the tree refuses it when the search
  // hit or the side is full. A full side therefore rejects the order from
  // that refusal, one cycle after the search answers.
  logic mine_searching;

  assign mine_searching = own_bid ? (busy[0] && busy_find[0] && !tree_rsp_valid[0] && !tq_valid[0] && !wb_valid[0])
                                  : (busy[1] && busy_find[1] && !tree_rsp_valid[1] && !tq_valid[1] && !wb_valid[1]);
  assign spec_go = (((state == CHECK) && (early_reject == 4'd0) && (look_hit == 8'd0)) || (state == DECIDE))
                 && (cmd_op == OP_NEW) && !found && !first_crosses && !first_better && !first_at_best
                 && !spec_sent && !find_pending && mine_searching && (mine_levels != 9'd0)
                 && !look_full && !order_count[10] && alloc_ready && !fin_act;
  assign spec_ahead = (state == DECIDE) && (spec_taken || (spec_pass != 2'b00) || (spec_cancel != 2'b00));

  // the head's search may take the request register in the cycle the tree
  // takes the insert from it. Whether the tree takes it is left out of the
  // issue to keep the ready signal off the request register enables, so a
  // search placed as the insert is withdrawn is dropped with it.
  assign spec_pass[0] = (state == DECIDE) && spec_sent && !spec_taken && !spec_known && own_bid && tq_valid[0] && tree_rsp_valid[0];
  assign spec_pass[1] = (state == DECIDE) && spec_sent && !spec_taken && !spec_known && !own_bid && tq_valid[1] && tree_rsp_valid[1];
  assign spec_hit = (state == DECIDE) && (spec_taken || spec_got) && !spec_done && mine_ok;

  // a search that hits shows it a cycle before its answer, and the insert
  // queued behind it is then withdrawn before the tree takes it, so that the
  // head's search takes the request register and the tree in the answer
  // cycle. The order goes on from the answer, a cycle after it arrives, as
  // after a refusal.
  always_comb begin
    for (int i = 0; i < 2; i++)
      spec_cancel[i] = (state == DECIDE) && spec_sent && !spec_taken && !spec_known && (own == 1'(i))
                     && tq_valid[i] && tree_hit_next[i];
  end

  // the insert is taken in the cycle its search answers or not at all, so
  // after a miss it is posted as soon as the miss is known, unless its answer
  // arrives then
  assign spec_post = (state == DECIDE) && spec_taken && !spec_done && !mine_ok
                   && !(own_bid ? (queued[0] || tree_rsp_valid[0]) : (queued[1] || tree_rsp_valid[1]))
                   && !del_busy && alloc_ready;

  // an insert that answers in the cycle after its search, without a split,
  // gives the order word its level at once and is not posted
  assign spec_quick = (state == DECIDE) && spec_taken && !spec_done && !mine_ok
                    && (own_bid ? (tree_rsp_valid[0] && busy_spec[0] && tree_rsp_ok[0])
                                : (tree_rsp_valid[1] && busy_spec[1] && tree_rsp_ok[1]))
                    && !del_busy && alloc_ready;
  assign spec_word = {rest_now_word[127:120], own_bid ? tree_rsp_level[0] : tree_rsp_level[1], rest_now_word[111:0]};

  // an append only posts a level write, so a posted request of another book
  // on the side does not hold it
  assign rest_go = !del_busy && (alloc_ready || moved)
                 && ((level_exists && !moved) ? (!wb_valid[own] || wb_drain[own])
                    : !level_exists ? post_free[own] : tree_free[own]);

  assign trade_go = rpt_space && !del_busy
                  && ((head_leaves && (opp_head == opp_tail)) ? (post_delete ? post_free[opp] : tree_free[opp])
                                                              : (!wb_valid[opp] || wb_drain[opp]));
  assign ack_update = (status < REJ_HALTED) && !deferred && (top_now != snapshot);

  assign find_done = !find_pending && tree_idle[own];
  // head order and level search of the next command
  logic        next_side;
  logic [15:0] next_price;
  logic [15:0] next_own_price;
  logic        next_better;
  logic        next_at_best;
  logic        next_find;
  logic        ahead_find;
  logic        next_find_go;
  logic        peek_valid;
  logic [9:0]  peek_head;

  // the own best of the queue head's book is registered a cycle ahead, and is
  // used at the dequeue only if the head and that book did not change meanwhile
  logic [1:0]  ahead_valid;
  logic [31:0] ahead_price;
  logic [51:0] ahead_quantity;
  logic [15:0] ahead_level;
  logic [19:0] ahead_head;
  logic [19:0] ahead_tail;
  logic [7:0]  ahead_owner;
  logic        ahead_fresh;
  logic        ahead_base;

  // a best write of the head's book is taken into the ahead registers at
  // once, so the head can be dequeued in the next cycle
  logic ahead_write;

  assign ahead_write = best_write && (best_book == load_book);

  always_ff @(posedge clk) begin
    ahead_valid <= load_valid;
    ahead_price <= load_price;
    ahead_quantity <= load_quantity;
    ahead_level <= load_level;
    ahead_head <= load_head;
    ahead_tail <= load_tail;
    ahead_owner <= load_owner;
    for (int s = 0; s < 2; s++) begin
      if (ahead_write && (best_side == 1'(s))) begin
        ahead_valid[s] <= best_write_valid;
        ahead_price[16*s +: 16] <= best_write_price;
        ahead_quantity[26*s +: 26] <= best_write_quantity;
        ahead_level[8*s +: 8] <= best_write_level;
        ahead_head[10*s +: 10] <= best_write_head;
        ahead_tail[10*s +: 10] <= best_write_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_base <= 1'b0;
    end else begin
      ahead_base <= cmd_valid && !cmd_pop && !(owner_write && (owner_book == load_book));
    end
  end

  assign ahead_fresh = ahead_base;

  assign next_side = cmd_data[CMD_SIDE];
  assign next_price = cmd_data[CMD_PRICE_HI:CMD_PRICE_LO];
  assign next_own_price = ahead_price[16*next_side +: 16];
  assign next_better = !ahead_valid[next_side]
                     || (key_price(next_side, next_price) < key_price(next_side, next_own_price));
  assign next_at_best = ahead_valid[next_side] && (next_price == next_own_price);

  // the need for a search is known a cycle later still, so it holds only
  // when the head and its book stayed unchanged for two cycles; otherwise
  // the lookup cycle starts the search
  logic ahead_settled;

  always_ff @(posedge clk) begin
    ahead_find <= (cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_MODIFY)
                || ((cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_NEW) && !next_better && !next_at_best);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_settled <= 1'b0;
    end else begin
      ahead_settled <= ahead_fresh && !ahead_write;
    end
  end

  assign next_find = ahead_find && ahead_fresh && ahead_settled;

  // a search ahead decides from the ahead registers directly, a cycle
  // earlier than the dequeue can
  logic early_need;

  assign early_need = (cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_MODIFY)
                    || ((cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_NEW) && !next_better && !next_at_best);
  assign next_find_go = next_find && find_free_next[next_side] && !early_usable;

  // search ahead: while a resting order of another book works on its own
  // tree, the queue head's search starts on the other tree. Any later request
  // on that tree other than a level write makes the result stale, and the
  // head then searches again.
  logic early_go;
  logic early_go_order;
  logic [1:0] early_go_side;
  logic [1:0] head_search;
  logic early_move;
  logic early_valid;
  logic early_taken;
  logic early_stale;
  logic early_side;
  logic early_held;
  logic early_usable;
  logic early_state;
  logic early_append;

  // a resting order leaves the opposite tree alone, a fill without a
  // search leaves its own tree alone until a remainder rests
  assign early_state = first_crosses ? ((state == CHECK) || (state == CONF_CMP) || (state == DECIDE) || (state == M_TRADE)
                                  || (state == M_HEAD) || (state == M_ORDER) || (state == M_NEXT)
                                  || (state == M_DEL_WAIT))
                               : ((state == CHECK) || (state == CONF_CMP) || (state == DECIDE) || (state == REST)
                                  || (state == R_TAIL_WR) || (state == R_NEW_WR));
  // a new order that has its level and rests there or drops its remainder
  // copies the search result in its decision cycle and sends nothing but a
  // level write afterwards, into an empty buffer
  logic early_rest;

  assign early_rest = (((state == CHECK) && (early_reject == 4'd0) && (look_hit == 8'd0)) || (state == DECIDE))
                    && (cmd_op == OP_NEW) && !found && !crosses && !first_crosses && !mine_buffered
                    && (new_at_best || (!new_better && mine_ok && !find_pending && mine_idle));

  // an append that has its level posts only a level write, which leaves
  // the search of another book valid, so either tree can take it
  assign early_append = (state == R_TAIL_WR) || (state == R_NEW_WR) || early_rest || spec_ahead;
  assign early_side = early_append ? next_side : first_crosses ? own : opp;
  assign early_go_order = (early_state || early_append) && !fin_act && !early_valid
                  && ((cmd_op == OP_NEW) || early_append)
                  && (early_append || !first_crosses || (!find_started && !find_pending))
                  && cmd_valid && ahead_fresh && early_need && (next_side == early_side) && find_free_next[early_side]
                  && (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] != cmd_book);

  // a modify that crosses nothing leaves the opposite tree alone, and its
  // own tree from the cycle its MOVE is taken. A head of the same book must
  // itself be a modify, whose need for a search does not depend on the best
  // entries that this command may still write. A refused MOVE discards a
  // search on its tree, because level writes of its book can follow.
  assign early_move = (cmd_op == OP_MODIFY) && !first_crosses
                    && ((state == CHECK) || (state == CONF_CMP) || (state == DECIDE) || (state == V_WAIT))
                    && ((next_side == own) ? (state == V_WAIT) : 1'b1)
                    && ((cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_MODIFY) || (cmd_data[ORD_BOOK_HI:ORD_BOOK_LO] != cmd_book));
  // only a modify at the head searches ahead here, so no compare with the
  // head's best stands in front of the request registers
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      early_go_side[i] = (early_go_order && (early_side == 1'(i)))
                       || (early_move && !fin_act && !early_valid && cmd_valid && ahead_fresh
                           && (cmd_data[CMD_OP_HI:CMD_OP_LO] == OP_MODIFY) && find_free_next[i]
                           && (next_side == 1'(i)));
    end
  end
  assign early_go = early_go_side != 2'b00;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      head_search[i] = early_go_side[i] || (cmd_pop && next_find_go && (next_side == 1'(i)));
    end
  end

  // the key too follows its candidate while the register is empty: the
  // queue head's for its own search, else the command's, which every other
  // request with a key carries. No late issue decision reaches it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!tq_valid[s] || spec_pass[s] || spec_cancel[s] || move_leaving[s]) begin
        tq_key[s] <= head_search[s] ? {cmd_data[ORD_BOOK_HI:ORD_BOOK_LO], key_price(1'(s), next_price)}
                                    : {cmd_book, key_price(1'(s), cmd_price)};
      end
    end
  end
  assign early_usable = early_valid && !early_stale && (early_held == next_side)
                      && !(early_taken && tq_valid[early_held]);
  assign peek_valid = ahead_valid[!next_side];
  assign peek_head = ahead_head[10*!next_side +: 10];

  assign level_exists = find_ok && !(old_deleted && (find_level == w_level(found_word)));

  // a modify that crosses nothing moves its level with one MOVE, decided
  // from the order word as it arrives and queued right behind its search.
  // The tree refuses it when the search hit or the order shares its level,
  // and the command then goes on from the search answer and the old record.
  logic move_ready;
  logic move_fast;
  logic move_here;
  logic move_answer_ok;
  logic [20:0] move_answer_key;
  logic [7:0]  move_answer_level;
  logic [63:0] move_answer_record;

  assign move_ready = !find_pending && !tq_valid[own] && (!busy[own] || busy_find[own]) && !(find_done && mine_ok)
                    && !mine_levels[8] && !first_crosses && !wb_valid[own];
  assign move_fast = (cmd_op == OP_MODIFY) && (w_book(rd_word) == cmd_book) && (w_side(rd_word) == cmd_side)
                   && move_ready;
  assign move_best_now = (state == CONF_CMP) ? (near_valid[0] && (near_level[0] == w_level(rd_word)))
                                             : unlink_best_valid;
  assign move_alone_now = (state == CONF_CMP) ? ((near_head[0] == found_slot) && (near_tail[0] == found_slot))
                                              : ((unlink_best_head == found_slot) && (unlink_best_tail == found_slot));
  // the search answer is the side's last answer until the MOVE's arrives
  logic find_hit_own;

  assign find_hit_own = (move_got ? find_ok : tr_ok[own]) && ((move_got ? find_level : tr_level[own]) == w_level(found_word));
  assign move_here = move_got || (tree_rsp_valid[own] && busy_move[own]);
  assign move_answer_ok = move_got ? move_ok : tree_rsp_ok[own];
  assign move_answer_key = move_got ? move_key : tree_rsp_key[own];
  assign move_answer_level = move_got ? move_level : tree_rsp_level[own];
  assign move_answer_record = move_got ? move_record : tree_rsp_record[own];

  // reports
  logic [127:0] exec_word;
  logic [127:0] ack_word;

  assign exec_word = {RPT_EXEC, cmd_side, cmd_instr, cmd_id, w_id(rest_word), opp_price,
                      trade, head_leaves ? 16'd0 : (w_qty(rest_word) - remaining), 4'd0};
  assign ack_word = {RPT_ACK, cmd_side, cmd_instr, cmd_id, status, ack_quantity, filled,
                     cmd_seq, cmd_part, ack_reason};

  always_comb begin
    cmd_pop = 1'b0;
    look_valid = 1'b0;
    look_id = cmd_data[CMD_ID_HI:CMD_ID_LO];
    del_valid = 1'b0;
    del_id = cmd_id;
    del_slot = found_slot;
    ins_valid = 1'b0;
    ins_slot = alloc_slot;
    rd_valid = 1'b0;
    rd_slot = look_slot[10*hit_index +: 10];
    wr_valid = 1'b0;
    wr_slot = rest_slot;
    wr_word = rest_word;
    alloc_take = 1'b0;
    free_valid = 1'b0;
    free_slot = found_slot;
    best_write = 1'b0;
    best_side = opp;
    best_near = 1'b1;
    best_write_valid = 1'b1;
    best_write_price = opp_price;
    best_write_quantity = opp_quantity;
    best_write_level = opp_level;
    best_write_head = opp_head;
    best_write_tail = opp_tail;
    owner_write = 1'b0;
    owner_instrument = cmd_instr;
    rpt_push = 1'b0;
    rpt_word = ack_word;
    upd_push = 1'b0;
    upd_word = {cmd_instr, top_now, 4'd0};
    upd_reserve = 1'b0;
    upd_fill = 1'b0;
    upd_fill_index = pend_update_index[fs];
    upd_fill_word = {pend_instr[fs], pend_top_new, 4'd0};
    upd_fill_keep = pend_top_new != pend_snapshot[fs];
    best_book = cmd_book;
    command_done = 1'b0;
    command_rejected = 1'b0;

    case (state)
      IDLE: begin
        if (can_pop) begin
          cmd_pop = 1'b1;
          look_valid = 1'b1;
          rd_valid = peek_valid;
          rd_slot = peek_head;
        end
      end

      CHECK: begin
        if ((early_reject == 4'd0) && (look_hit != 8'd0)) begin
          rd_valid = 1'b1;
        end
        if (rest_now) begin
          rest_ports();
        end
      end

      DECIDE: begin
        if (rest_now) begin
          rest_ports();
        end
        if (spec_post) begin
          rest_ports();
        end
        if (spec_done && spec_ok && !del_busy && alloc_ready) begin
          alloc_take = 1'b1;
          ins_valid = 1'b1;
          wr_valid = 1'b1;
          wr_slot = alloc_slot;
          wr_word = new_word;
        end
        if (spec_quick) begin
          alloc_take = 1'b1;
          ins_valid = 1'b1;
          wr_valid = 1'b1;
          wr_slot = alloc_slot;
          wr_word = spec_word;
        end
      end

      // the next hit is read before the compare is known
      CONF_CMP: begin
        if (hits != 8'd0) begin
          rd_valid = 1'b1;
        end
      end

      M_HEAD: begin
        rd_valid = 1'b1;
        rd_slot = opp_head;
      end

      M_TRADE: begin
        if (trade_go) begin
          rpt_push = 1'b1;
          rpt_word = exec_word;
          best_write = 1'b1;
          best_write_quantity = head_leaves ? (opp_quantity - 26'(w_qty(rest_word))) : (opp_quantity - 26'(remaining));
          if (head_leaves) begin
            free_valid = 1'b1;
            free_slot = opp_head;
            del_valid = 1'b1;
            del_id = w_id(rest_word);
            del_slot = opp_head;
            best_write_head = w_next(rest_word);
            if (opp_head == opp_tail) begin
              best_write = post_delete;
              best_write_valid = 1'b0;
            end
          end else begin
            wr_valid = 1'b1;
            wr_slot = opp_head;
            wr_word = {rest_word[127:48], w_qty(rest_word) - remaining, rest_word[31:0]};
          end
        end
      end

      // the delete answers with the successor and its record
      M_DEL_WAIT: begin
        if (tree_idle[opp]) begin
          best_write = 1'b1;
          best_write_valid = tr_ok[opp] && (tr_key[opp][20:16] == cmd_book);
          best_write_price = key_price(opp, tr_key[opp][15:0]);
          best_write_quantity = l_agg(tr_record[opp]);
          best_write_level = tr_level[opp];
          best_write_head = l_head(tr_record[opp]);
          best_write_tail = l_tail(tr_record[opp]);
        end
      end

      AFTER_MATCH: begin
        if (!del_busy && (remaining == 16'd0) && moved) begin
          free_valid = 1'b1;
          del_valid = 1'b1;
        end
      end

      REST: begin
        if (rest_go) begin
          if (!moved) begin
            alloc_take = 1'b1;
            ins_valid = 1'b1;
          end
          // old tail
          if (level_exists && !moved) begin
            rd_valid = 1'b1;
            rd_slot = l_tail(find_record);
          end
          if (!level_exists) begin
            wr_valid = 1'b1;
            wr_slot = moved ? found_slot : alloc_slot;
            wr_word = new_word;
            best_side = own;
            best_near = 1'b0;
            best_write_price = cmd_price;
            best_write_quantity = 26'(remaining);
            best_write_level = 8'd0;
            best_write_head = moved ? found_slot : alloc_slot;
            best_write_tail = moved ? found_slot : alloc_slot;
            best_write = new_better;
          end
        end
      end

      R_APPEND: begin
        rd_valid = 1'b1;
        rd_slot = l_tail(work_record);
      end

      R_TAIL_WR: begin
        wr_valid = 1'b1;
        wr_slot = l_tail(work_record);
        wr_word = {rd_word[127:102], rest_slot, rd_word[91:0]};
        best_side = own;
        best_near = 1'b0;
        best_write_price = own_price;
        best_write_quantity = own_quantity + 26'(remaining);
        best_write_level = own_level;
        best_write_head = own_head;
        best_write_tail = rest_slot;
        best_write = own_valid && (own_level == find_level);
      end

      R_NEW_WR: begin
        wr_valid = 1'b1;
      end

      U_GOT: begin
        if (unlink_go && is_head && is_tail && !moved && !pend[unlink_side]) begin
          best_side = unlink_side;
          best_near = found_near;
          best_write = unlink_best_valid;
          best_write_valid = 1'b0;
        end
        if (unlink_go && !(is_head && is_tail)) begin
          best_side = unlink_side;
          best_near = found_near;
          best_write_price = unlink_best_price;
          best_write_quantity = unlink_left;
          best_write_level = unlink_best_level;
          best_write_head = is_head ? w_next(found_word) : unlink_best_head;
          best_write_tail = is_tail ? w_prev(found_word) : unlink_best_tail;
          best_write = unlink_best_valid;
        end
      end

      U_PREV: begin
        if (!unlink_head) begin
          rd_valid = 1'b1;
          rd_slot = w_prev(found_word);
        end
      end

      U_PREV_WR: begin
        wr_valid = 1'b1;
        wr_slot = w_prev(found_word);
        wr_word = {rd_word[127:102], w_next(found_word), rd_word[91:0]};
      end

      U_NEXT: begin
        if (!unlink_tail) begin
          rd_valid = 1'b1;
          rd_slot = w_next(found_word);
        end
      end

      U_NEXT_WR: begin
        wr_valid = 1'b1;
        wr_slot = w_next(found_word);
        wr_word = {rd_word[127:112], w_prev(found_word), rd_word[101:0]};
      end

      U_DEL_WAIT: begin
        if (tree_idle[unlink_side] && unlink_best_valid) begin
          best_side = unlink_side;
          best_near = found_near;
          best_write = 1'b1;
          best_write_valid = tr_ok[unlink_side] && (tr_key[unlink_side][20:16] == cmd_book);
          best_write_price = key_price(unlink_side, tr_key[unlink_side][15:0]);
          best_write_quantity = l_agg(tr_record[unlink_side]);
          best_write_level = tr_level[unlink_side];
          best_write_head = l_head(tr_record[unlink_side]);
          best_write_tail = l_tail(tr_record[unlink_side]);
        end
      end

      U_END: begin
        if (!del_busy && !moved) begin
          free_valid = 1'b1;
          del_valid = 1'b1;
        end
      end

      I_LEVEL: begin
        wr_valid = 1'b1;
        wr_slot = found_slot;
        wr_word = {found_word[127:48], cmd_qty, found_word[31:0]};
      end

      I_APPLY: begin
        if (tree_idle[own]) begin
          best_side = own;
          best_near = 1'b0;
          best_write_price = own_price;
          best_write_quantity = own_quantity - 26'(w_qty(found_word) - cmd_qty);
          best_write_level = own_level;
          best_write_head = own_head;
          best_write_tail = own_tail;
          best_write = own_valid && (own_level == w_level(found_word));
        end
      end

      // the order keeps its slot and level
      V_WAIT: begin
        if (move_here && move_answer_ok) begin
          wr_valid = 1'b1;
          wr_slot = found_slot;
          wr_word = {found_word[127:92], cmd_seq, cmd_part, cmd_qty, cmd_id};
          best_side = own;
          best_near = 1'b0;
          if (move_best) begin
            best_write = 1'b1;
            best_write_price = key_price(own, move_answer_key[15:0]);
            best_write_quantity = l_agg(move_answer_record);
            best_write_level = move_answer_level;
            best_write_head = l_head(move_answer_record);
            best_write_tail = l_tail(move_answer_record);
          end else begin
            best_write = first_better;
            best_write_price = cmd_price;
            best_write_quantity = 26'(cmd_qty);
            best_write_level = w_level(found_word);
            best_write_head = found_slot;
            best_write_tail = found_slot;
          end
        end
      end

      ACK: begin
        if (rpt_space && upd_space) begin
          rpt_push = 1'b1;
          command_done = 1'b1;
          if (status >= REJ_HALTED) begin
            command_rejected = 1'b1;
          end else begin
            owner_write = 1'b1;
            upd_push = ack_update;
            upd_reserve = deferred;
          end
          if (can_pop) begin
            cmd_pop = 1'b1;
            look_valid = 1'b1;
            rd_valid = peek_valid;
            rd_slot = peek_head;
          end
        end
      end

      default: begin
      end
    endcase

    // completion of the posted request
    if (fin_act) begin
      cmd_pop = 1'b0;
      look_valid = 1'b0;
      del_valid = 1'b0;
      ins_valid = 1'b0;
      rd_valid = 1'b0;
      alloc_take = 1'b0;
      free_valid = 1'b0;
      owner_write = 1'b0;
      rpt_push = 1'b0;
      command_done = 1'b0;
      command_rejected = 1'b0;
      wr_valid = !pend_delete[fs];
      wr_slot = pend_slot[fs];
      wr_word = {pend_word[fs][127:120], pend_rsp_level[fs], pend_word[fs][111:0]};
      best_book = pend_book[fs];
      best_side = fs;
      best_near = fs != cmd_side;
      best_write = pend_delete[fs] || pend_best[fs];
      best_write_valid = !pend_delete[fs] || pend_succ[fs];
      best_write_price = pend_delete[fs] ? key_price(fs, pend_rsp_key[fs][15:0]) : pend_price[fs];
      best_write_quantity = pend_delete[fs] ? l_agg(64'(pend_rsp_record[fs])) : pend_quantity[fs];
      best_write_level = pend_rsp_level[fs];
      best_write_head = pend_delete[fs] ? l_head(64'(pend_rsp_record[fs])) : pend_slot[fs];
      best_write_tail = pend_delete[fs] ? l_tail(64'(pend_rsp_record[fs])) : pend_slot[fs];
      upd_push = 1'b0;
      upd_reserve = 1'b0;
      upd_fill = pend_delete[fs];
    end
  end

  // tree requests
  task automatic tree_issue(input logic side, input logic [2:0] op, input logic [7:0] level);
    tq_valid[side] <= 1'b1;
    tq_op[side] <= op;
    tq_level[side] <= level;
  endtask

  task automatic find_issue(input logic side);
    tree_issue(side, TREE_FIND, 8'd0);
  endtask

  // level writes need no answer, so they wait in a one-entry buffer per side
  task automatic post_write(input logic side, input logic [7:0] level, input logic [63:0] record);
    wb_valid[side] <= 1'b1;
    wb_book[side] <= cmd_book;
    wb_level[side] <= level;
    wb_record[side] <= record;
  endtask

  // a posted request takes the head entry of a free side, else the other one
  task automatic post_insert(input logic side, input logic best, input logic [9:0] slot,
                             input logic [127:0] word);
    tree_issue(side, TREE_INSERT, 8'd0);
    post_entry(side, best, slot, word);
  endtask

  task automatic post_entry(input logic side, input logic best, input logic [9:0] slot,
                            input logic [127:0] word);
    logic e;
    e = pend[side] ? !head[side] : head[side];
    entry_valid[side][e] <= 1'b1;
    entry_wait[side][e] <= 1'b1;
    entry_delete[side][e] <= 1'b0;
    entry_book[side][e] <= cmd_book;
    entry_best[side][e] <= best;
    entry_slot[side][e] <= slot;
    entry_word[side][e] <= word;
    entry_price[side][e] <= cmd_price;
    entry_quantity[side][e] <= 26'(remaining);
  endtask

  task automatic post_level_delete(input logic side, input logic best, input logic read, input logic [7:0] level);
    logic e;
    e = pend[side] ? !head[side] : head[side];
    tree_issue(side, read ? TREE_DELETE_READ : TREE_DELETE, level);
    entry_valid[side][e] <= 1'b1;
    entry_wait[side][e] <= 1'b1;
    entry_delete[side][e] <= 1'b1;
    entry_book[side][e] <= cmd_book;
    entry_best[side][e] <= best;
    entry_reserved[side][e] <= 1'b0;
    entry_instr[side][e] <= cmd_instr;
    entry_snapshot[side][e] <= snapshot;
    entry_top[side][e] <= top_now;
  endtask

  task automatic take_command();
    own_bid <= !next_side;
    near_valid[0] <= ahead_valid[next_side];
    near_valid[1] <= ahead_valid[!next_side];
    near_price[0] <= ahead_price[16*next_side +: 16];
    near_price[1] <= ahead_price[16*!next_side +: 16];
    near_quantity[0] <= ahead_quantity[26*next_side +: 26];
    near_quantity[1] <= ahead_quantity[26*!next_side +: 26];
    near_level[0] <= ahead_level[8*next_side +: 8];
    near_level[1] <= ahead_level[8*!next_side +: 8];
    near_head[0] <= ahead_head[10*next_side +: 10];
    near_head[1] <= ahead_head[10*!next_side +: 10];
    near_tail[0] <= ahead_tail[10*next_side +: 10];
    near_tail[1] <= ahead_tail[10*!next_side +: 10];
    owner <= (owner_write && (owner_book == load_book)) ? owner_instrument : ahead_owner;
    find_started <= next_find_go || early_usable;
    early_valid <= 1'b0;
    if (next_find_go) begin
      find_issue(next_side);
    end
    cmd_op <= cmd_data[CMD_OP_HI:CMD_OP_LO];
    cmd_side <= cmd_data[CMD_SIDE];
    cmd_instr <= cmd_data[CMD_INSTR_HI:CMD_INSTR_LO];
    cmd_id <= cmd_data[CMD_ID_HI:CMD_ID_LO];
    cmd_price <= cmd_data[CMD_PRICE_HI:CMD_PRICE_LO];
    cmd_qty <= cmd_data[CMD_QTY_HI:CMD_QTY_LO];
    cmd_part <= cmd_data[CMD_PART_HI:CMD_PART_LO];
    cmd_book <= cmd_data[ORD_BOOK_HI:ORD_BOOK_LO];
    cmd_seq <= cmd_data[ORD_SEQ_HI:ORD_SEQ_LO];
  endtask

  task automatic copy_find();
    find_ok <= mine_ok;
    find_level <= mine_level;
    find_record <= mine_record;
  endtask

  // ports of rest_at_once
  task automatic rest_ports();
    alloc_take = 1'b1;
    ins_valid = 1'b1;
    if (first_found) begin
      rd_valid = 1'b1;
      rd_slot = l_tail(first_record);
      if (alloc_slot[1:0] != rd_slot[1:0]) begin
        wr_valid = 1'b1;
        wr_slot = alloc_slot;
        wr_word = rest_now_word;
      end
    end else begin
      wr_valid = 1'b1;
      wr_slot = alloc_slot;
      wr_word = rest_now_word;
      best_side = own;
      best_near = 1'b0;
      best_write_price = cmd_price;
      best_write_quantity = 26'(remaining);
      best_write_level = 8'd0;
      best_write_head = alloc_slot;
      best_write_tail = alloc_slot;
      best_write = first_better;
    end
  endtask

  task automatic rest_at_once();
    find_ok <= first_found;
    find_level <= first_index;
    find_record <= first_record;
    hash_full <= look_full;
    store_full <= order_count[10];
    rest_slot <= alloc_slot;
    rest_word <= rest_now_word;
    status <= ST_RESTING;
    ack_quantity <= remaining;
    if (!first_found) begin
      post_insert(own, first_better, alloc_slot, rest_now_word);
      state <= ACK;
    end else begin
      work_record <= first_record;
      new_written <= alloc_slot[1:0] != l_tail(first_record)[1:0];
      state <= R_TAIL_WR;
    end
  endtask

  // the level of the order to unlink, from the flops for the best level,
  // else read like a search, behind posted requests of other books, which
  // cannot change it
  task automatic unlink_level();
    if (unlink_best_valid) begin
      work_record <= l_make(unlink_best_head, unlink_best_tail, unlink_best_quantity);
      state <= U_GOT;
    end else if (find_free[unlink_side] && !wb_valid[unlink_side]) begin
      tree_issue(unlink_side, TREE_READ, w_level(found_word));
      state <= U_APPLY;
    end else begin
      state <= U_LEVEL;
    end
  endtask

  task automatic spec_issue();
    tree_issue(own, TREE_INSERT, 8'd0);
    spec_sent <= 1'b1;
    state <= DECIDE;
  endtask

  // after the answer of the insert behind the search
  task automatic spec_rest();
    if (spec_ok) begin
      if (!del_busy && alloc_ready) begin
        rest_slot <= alloc_slot;
        rest_word <= new_word;
        status <= ST_RESTING;
        ack_quantity <= remaining;
        state <= ACK;
      end
    end else if (!find_ok && level_count[own][8]) begin
      status <= REJ_NO_LEVEL;
      state <= ACK;
    end else begin
      state <= REST;
    end
  endtask

  task automatic move_issue(input logic [7:0] level);
    tree_issue(own, TREE_MOVE, level);
    moved <= 1'b1;
    move_best <= move_best_now;
    move_got <= 1'b0;
    status <= ST_MODIFIED;
    ack_quantity <= cmd_qty;
    state <= V_WAIT;
  endtask

  task automatic copy_level();
    find_ok <= level_found;
    find_level <= level_index;
    find_record <= level_record;
  endtask

  // resources for resting are judged here, before anything changes
  task automatic decide();
    hash_full <= look_full;
    store_full <= order_count[10];
    if (cmd_op == OP_NEW) begin
      if (found) begin
        status <= REJ_DUPLICATE_ID;
        state <= ACK;
      end else if (crosses) begin
        state <= M_TRADE;
      end else if (level_known) begin
        copy_level();
        if (look_full) begin
          status <= REJ_HASH_FULL;
          state <= ACK;
        end else if (order_count[10]) begin
          status <= REJ_STORE_FULL;
          state <= ACK;
        end else if (!level_found && level_count[own][8]) begin
          status <= REJ_NO_LEVEL;
          state <= ACK;
        end else begin
          state <= REST;
        end
      end
    end else if (!found) begin
      status <= REJ_UNKNOWN_ID;
      state <= ACK;
    end else if (cmd_op == OP_CANCEL) begin
      status <= ST_CANCELLED;
      ack_quantity <= w_qty(found_word);
      unlink_level();
    end else if (w_side(found_word) != cmd_side) begin
      status <= REJ_BAD_FIELD;
      state <= ACK;
    end else if (move_ready) begin
      move_issue(w_level(found_word));
    end else if (find_done) begin
      copy_find();
      if (mine_ok && (mine_level == w_level(found_word)) && (cmd_qty <= w_qty(found_word))) begin
        status <= ST_MODIFIED;
        ack_quantity <= cmd_qty;
        state <= I_LEVEL;
      end else if (!mine_ok && mine_levels[8]) begin
        status <= REJ_NO_LEVEL;
        state <= ACK;
      end else begin
        moved <= 1'b1;
        unlink_level();
      end
    end
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tq_valid <= 2'b00;
      busy <= 2'b00;
      wb_valid <= 2'b00;
      find_pending <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= 2'b00;
        entry_wait[i] <= 2'b00;
      end
      head <= 2'b00;
      early_valid <= 1'b0;
      busy_spec <= 2'b00;
      spec_sent <= 1'b0;
      spec_taken <= 1'b0;
      spec_known <= 1'b0;
      spec_got <= 1'b0;
      spec_done <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tq_valid[s] && tree_req_ready[s]) begin
          tq_valid[s] <= 1'b0;
          busy[s] <= 1'b1;
          busy_find[s] <= tq_op[s] == TREE_FIND;
          busy_move[s] <= tq_op[s] == TREE_MOVE;
          busy_spec[s] <= (tq_op[s] == TREE_INSERT) && tq_record[s][56];
        end else if (tree_rsp_valid[s]) begin
          busy[s] <= 1'b0;
        end
        // the answer belongs to the older entry that waits for one
        if (tree_rsp_valid[s] && (pend_wait[s] || queued_answer[s])) begin
          entry_wait[s][head[s] ^ queued_answer[s]] <= 1'b0;
          entry_got_record[s][head[s] ^ queued_answer[s]] <= tree_rsp_record[s][45:0];
          entry_got_ok[s][head[s] ^ queued_answer[s]] <= tree_rsp_ok[s];
          entry_got_key[s][head[s] ^ queued_answer[s]] <= tree_rsp_key[s];
          entry_got_level[s][head[s] ^ queued_answer[s]] <= tree_rsp_level[s];
        end
        if (tree_rsp_valid[s] && !busy_spec[s]) begin
          tr_ok[s] <= tree_rsp_ok[s];
          tr_key[s] <= tree_rsp_key[s];
          tr_level[s] <= tree_rsp_level[s];
          tr_record[s] <= tree_rsp_record[s];
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (wb_drain[s]) begin
          wb_valid[s] <= 1'b0;
        end
      end

      // an insert withdrawn ahead of its search's hit, before a head search
      // placed in the same cycle takes the register
      if (spec_cancel != 2'b00) begin
        tq_valid[own] <= 1'b0;
        spec_known <= 1'b1;
      end
      if (spec_known) begin
        spec_got <= 1'b1;
      end
      if ((state == DECIDE) && spec_got && !spec_done) begin
        spec_done <= 1'b1;
        spec_ok <= 1'b0;
        find_ok <= tr_ok[own];
        find_level <= tr_level[own];
        find_record <= tr_record[own];
      end

      // search ahead for the queue head
      if (early_valid && tq_valid[early_held] && tree_req_ready[early_held]) begin
        early_taken <= 1'b1;
      end
      if (early_valid && early_taken && tq_valid[early_held]) begin
        early_stale <= 1'b1;
      end
      if (early_valid && (early_held == own) && (state == V_WAIT) && move_here && !move_answer_ok) begin
        early_stale <= 1'b1;
      end
      if (early_go) begin
        early_valid <= 1'b1;
        early_taken <= 1'b0;
        early_stale <= 1'b0;
        early_held <= early_go_side[1];
      end
      for (int i = 0; i < 2; i++) begin
        if (early_go_side[i]) begin
          find_issue(1'(i));
        end
      end

      // an answer that arrives while a completion holds the sequence
      if ((state == V_WAIT) && !move_got && tree_rsp_valid[own] && busy_move[own]) begin
        move_got <= 1'b1;
        move_ok <= tree_rsp_ok[own];
        move_key <= tree_rsp_key[own];
        move_level <= tree_rsp_level[own];
        move_record <= tree_rsp_record[own];
        find_ok <= tr_ok[own];
        find_level <= tr_level[own];
        find_record <= tr_record[own];
      end

      // a deferred rebalance that starts as the search answers drops the
      // search's leaf, so the insert behind it is withdrawn and the command
      // goes on as if it had never been sent
      if (spec_sent && !spec_taken && !spec_known && tq_valid[own] && tree_rsp_valid[own]) begin
        if (tree_req_ready[own]) begin
          spec_taken <= 1'b1;
        end else begin
          tq_valid[own] <= 1'b0;
          spec_sent <= 1'b0;
          if (early_go_side[own]) begin
            early_valid <= 1'b0;
          end
        end
      end
      // the answer of an insert not yet posted, beside the search answer
      if ((state == DECIDE) && spec_sent && !spec_done && busy[own] && busy_spec[own] && tree_rsp_valid[own]) begin
        spec_done <= 1'b1;
        spec_ok <= tree_rsp_ok[own];
        find_ok <= tr_ok[own];
        find_level <= tree_rsp_ok[own] ? tree_rsp_level[own] : tr_level[own];
        find_record <= tr_record[own];
      end

      // the level search waits for the tree to finish older posted requests
      if (find_pending && find_free[own] && (state != ACK)) begin
        find_pending <= 1'b0;
        find_issue(own);
      end

      // completion of the posted request
      for (int i = 0; i < 2; i++) begin
        if (pend_retire[i]) begin
          entry_valid[i][head[i]] <= 1'b0;
          head[i] <= !head[i];
        end
      end

      // the working copy follows every write of its book
      if (best_write && (best_book == cmd_book)) begin
        near_valid[best_near] <= best_write_valid;
        near_price[best_near] <= best_write_price;
        near_quantity[best_near] <= best_write_quantity;
        near_level[best_near] <= best_write_level;
        near_head[best_near] <= best_write_head;
        near_tail[best_near] <= best_write_tail;
      end

      if (!fin_act) case (state)
        IDLE: begin
          if (cmd_pop) begin
            take_command();
            state <= LOOK;
          end
        end

        // reject checks 1 to 4 beside the hash read and the head order read
        LOOK: begin
          snapshot <= top_now;
          rest_word <= rd_word;
          head_leaves <= w_qty(rd_word) <= cmd_qty;
          head_equal <= w_qty(rd_word) == cmd_qty;
          found <= 1'b0;
          moved <= 1'b0;
          old_deleted <= 1'b0;
          filled <= 16'd0;
          deferred <= 1'b0;
          ack_quantity <= 16'd0;
          ack_reason <= 4'd0;
          remaining <= cmd_qty;
          new_written <= 1'b0;
          spec_sent <= 1'b0;
          spec_taken <= 1'b0;
          spec_known <= 1'b0;
          spec_got <= 1'b0;
          spec_done <= 1'b0;
          first_crosses <= crosses;
          first_better <= new_better;
          first_at_best <= new_at_best;
          if (!find_started && ((cmd_op == OP_MODIFY) || ((cmd_op == OP_NEW) && !new_better && !new_at_best))) begin
            if (find_free[own]) begin
              find_issue(own);
            end else begin
              find_pending <= 1'b1;
            end
          end
          if ((cmd_op != OP_NEW) && (cmd_op != OP_CANCEL) && (cmd_op != OP_MODIFY)) begin
            early_reject <= REJ_OPCODE;
          end else if ((cmd_op != OP_CANCEL) && (cmd_qty == 16'd0)) begin
            early_reject <= REJ_BAD_FIELD;
          end else if ((cmd_op != OP_CANCEL) && halt[cmd_book]) begin
            early_reject <= REJ_HALTED;
          end else if ((best_valid != 2'b00) && (owner != cmd_instr)) begin
            early_reject <= REJ_BOOK_IN_USE;
          end else begin
            early_reject <= 4'd0;
          end
          state <= CHECK;
        end

        CHECK: begin
          hits <= look_hit;
          if (early_reject != 4'd0) begin
            status <= early_reject;
            state <= ACK;
          end else if (look_hit != 8'd0) begin
            hits[hit_index] <= 1'b0;
            found_slot <= rd_slot;
            state <= CONF_CMP;
          end else if (rest_now) begin
            rest_at_once();
          end else if (spec_go) begin
            spec_issue();
          end else begin
            decide();
          end
        end

        // confirm each tag hit against the full ID
        CONF_CMP: begin
          found_word <= rd_word;
          found_near <= w_side(rd_word) != cmd_side;
          if (rd_match) begin
            found <= (cmd_op == OP_NEW) || (w_book(rd_word) == cmd_book);
            state <= DECIDE;
            if (move_fast) begin
              move_issue(w_level(rd_word));
            end
          end else if (hits != 8'd0) begin
            hits[hit_index] <= 1'b0;
            found_slot <= rd_slot;
            state <= CONF_CMP;
          end else begin
            // decided in the next cycle, to keep the ID compare of the read
            // word out of the decision's register loads
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (spec_done) begin
            spec_rest();
          end else if (spec_quick) begin
            find_ok <= 1'b0;
            find_level <= spec_word[119:112];
            find_record <= mine_record;
            rest_slot <= alloc_slot;
            rest_word <= spec_word;
            status <= ST_RESTING;
            ack_quantity <= remaining;
            state <= ACK;
          end else if (spec_post) begin
            find_ok <= 1'b0;
            find_level <= mine_level;
            find_record <= mine_record;
            rest_slot <= alloc_slot;
            rest_word <= rest_now_word;
            status <= ST_RESTING;
            ack_quantity <= remaining;
            post_entry(own, first_better, alloc_slot, rest_now_word);
            state <= ACK;
          end else if (rest_now) begin
            rest_at_once();
          end else if (spec_go) begin
            spec_issue();
          end else if (!spec_sent) begin
            decide();
          end
        end

        // match against the best opposite level, whose record is in flops
        M_HEAD: begin
          state <= M_ORDER;
        end

        M_ORDER: begin
          rest_word <= rd_word;
          head_leaves <= w_qty(rd_word) <= remaining;
          head_equal <= w_qty(rd_word) == remaining;
          state <= M_TRADE;
        end

        M_TRADE: begin
          if (trade_go) begin
            filled <= head_leaves ? (filled + w_qty(rest_word)) : (filled + remaining);
            remaining <= head_leaves ? (remaining - w_qty(rest_word)) : 16'd0;
            if (!head_leaves) begin
              post_write(opp, opp_level,
                         l_make(opp_head, opp_tail, opp_quantity - 26'(remaining)));
              state <= AFTER_MATCH;
              if (!moved) begin
                status <= ST_FILLED;
                state <= ACK;
              end
            end else if (post_delete) begin
              post_level_delete(opp, 1'b1, 1'b1, opp_level);
              deferred <= 1'b1;
              deferred_side <= opp;
              state <= AFTER_MATCH;
              if (!moved) begin
                status <= ST_FILLED;
                state <= ACK;
              end
            end else if (opp_head == opp_tail) begin
              tree_issue(opp, TREE_DELETE_READ, opp_level);
              state <= M_DEL_WAIT;
            end else begin
              post_write(opp, opp_level,
                         l_make(w_next(rest_word), opp_tail, opp_quantity - 26'(w_qty(rest_word))));
              state <= M_NEXT;
              if (!moved && (trade == remaining)) begin
                status <= ST_FILLED;
                state <= ACK;
              end
            end
          end
        end

        M_DEL_WAIT: begin
          if (tree_idle[opp]) begin
            state <= M_NEXT;
          end
        end

        M_NEXT: begin
          if ((remaining != 16'd0) && crosses) begin
            state <= M_HEAD;
          end else begin
            state <= AFTER_MATCH;
          end
        end

        AFTER_MATCH: begin
          if (remaining == 16'd0) begin
            if (!moved || !del_busy) begin
              status <= ST_FILLED;
              ack_quantity <= 16'd0;
              state <= ACK;
            end
          end else if (moved) begin
            state <= REST;
          end else if (level_known) begin
            copy_level();
            if (hash_full || store_full || (!level_found && level_count[own][8])) begin
              status <= ST_REMAINDER_DROPPED;
              ack_reason <= hash_full ? REJ_HASH_FULL : store_full ? REJ_STORE_FULL : REJ_NO_LEVEL;
              state <= ACK;
            end else begin
              state <= REST;
            end
          end
        end

        // rest the remainder at the tail of its level
        REST: begin
          if (rest_go) begin
            rest_slot <= moved ? found_slot : alloc_slot;
            rest_word <= new_word;
            status <= moved ? ST_MODIFIED : ST_RESTING;
            ack_quantity <= remaining;
            if (!level_exists) begin
              post_insert(own, new_better, moved ? found_slot : alloc_slot, new_word);
              state <= ACK;
            end else if (moved) begin
              tree_issue(own, TREE_READ, find_level);
              state <= R_READ_WAIT;
            end else begin
              work_record <= find_record;
              state <= R_TAIL_WR;
            end
          end
        end

        R_READ_WAIT: begin
          if (tree_idle[own]) begin
            work_record <= mine_record;
            rest_word[111:102] <= l_tail(mine_record);
            state <= R_APPEND;
          end
        end

        R_APPEND: begin
          state <= R_TAIL_WR;
        end

        R_TAIL_WR: begin
          post_write(own, find_level,
                     l_make(l_head(work_record), rest_slot, l_agg(work_record) + 26'(remaining)));
          state <= new_written ? ACK : R_NEW_WR;
        end

        R_NEW_WR: begin
          state <= ACK;
        end

        // take the found order out of its level
        U_LEVEL: begin
          unlink_level();
        end

        // the read is the first answer that belongs to no posted request. An
        // answer that arrives while a completion holds this state is taken
        // from the response registers once the tree is idle.
        U_APPLY: begin
          if (tree_rsp_valid[unlink_side] && !pend_wait[unlink_side]
              && !queued_wait[unlink_side]) begin
            work_record <= tree_rsp_record[unlink_side];
            state <= U_GOT;
          end else if (tree_idle[unlink_side]) begin
            work_record <= tr_record[unlink_side];
            state <= U_GOT;
          end
        end

        // the level record is registered first, to keep the side select out
        // of the arithmetic
        U_GOT: begin
          if (unlink_go) begin
            unlink_head <= is_head;
            unlink_tail <= is_tail;
            if (is_head && is_tail && !moved && !pend[unlink_side]) begin
              post_level_delete(unlink_side, unlink_best_valid, unlink_best_valid, w_level(found_word));
              deferred <= unlink_best_valid;
              deferred_side <= unlink_side;
              state <= U_END;
            end else if (is_head && is_tail && moved && !unlink_best_valid && post_free[unlink_side]
                         && !(find_ok && (find_level == w_level(found_word)))) begin
              // a modify that empties a level behind the best posts its
              // delete and queues the insert of its new level behind it
              old_deleted <= 1'b1;
              post_level_delete(unlink_side, 1'b0, 1'b0, w_level(found_word));
              state <= U_END;
            end else if (is_head && is_tail) begin
              old_deleted <= 1'b1;
              tree_issue(unlink_side, unlink_best_valid ? TREE_DELETE_READ : TREE_DELETE, w_level(found_word));
              state <= U_DEL_WAIT;
            end else begin
              post_write(unlink_side, w_level(found_word),
                         l_make(is_head ? w_next(found_word) : l_head(work_record),
                                is_tail ? w_prev(found_word) : l_tail(work_record),
                                l_agg(work_record) - 26'(w_qty(found_word))));
              state <= U_PREV;
            end
          end
        end

        U_PREV: begin
          state <= unlink_head ? U_NEXT : U_PREV_WR;
        end

        U_PREV_WR: begin
          state <= U_NEXT;
        end

        U_NEXT: begin
          state <= unlink_tail ? U_END : U_NEXT_WR;
        end

        U_NEXT_WR: begin
          state <= U_END;
        end

        U_DEL_WAIT: begin
          if (tree_idle[unlink_side]) begin
            state <= U_END;
          end
        end

        U_END: begin
          if (!del_busy) begin
            if (!moved) begin
              state <= ACK;
            end else if (crosses) begin
              state <= M_TRADE;
            end else begin
              state <= REST;
            end
          end
        end

        // lower the quantity in place
        I_LEVEL: begin
          if (tree_free[own]) begin
            tree_issue(own, TREE_READ, w_level(found_word));
            state <= I_APPLY;
          end
        end

        I_APPLY: begin
          if (tree_idle[own]) begin
            post_write(own, w_level(found_word),
                       l_make(l_head(mine_record), l_tail(mine_record),
                              l_agg(mine_record) - 26'(w_qty(found_word) - cmd_qty)));
            state <= ACK;
          end
        end

        // a refused MOVE carries the old record: a modify in place goes on
        // as one, any other unlinks the order as a cancel does
        V_WAIT: begin
          if (move_here) begin
            if (move_answer_ok) begin
              state <= ACK;
            end else if (find_hit_own && (cmd_qty <= w_qty(found_word))) begin
              ack_quantity <= cmd_qty;
              moved <= 1'b0;
              state <= I_LEVEL;
            end else begin
              work_record <= move_answer_record;
              state <= U_GOT;
            end
          end
        end

        ACK: begin
          if (rpt_space && upd_space) begin
            // the reserving command's entry is the younger one of its side
            if (deferred) begin
              entry_reserved[deferred_side][head[deferred_side] ^ queued[deferred_side]] <= 1'b1;
              entry_update_index[deferred_side][head[deferred_side] ^ queued[deferred_side]] <= upd_reserve_index;
            end
            find_pending <= 1'b0;
            if (cmd_pop) begin
              take_command();
              state <= LOOK;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

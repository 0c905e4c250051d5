module mce_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ord_valid,
  input  logic [164:0] ord_data,
  output logic         ord_credit,

  output logic         rpt_valid,
  output logic [127:0] rpt_data,
  input  logic         rpt_credit,

  output logic         upd_valid,
  output logic [95:0]  upd_data,
  input  logic         upd_credit,

  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 12'd0;

  // input registers
  logic         ord_valid_q;
  logic [124:0] ord_data_q;
  logic         rpt_credit_q;
  logic         upd_credit_q;
  logic         cfg_valid_q;
  logic         cfg_we_q;
  logic [5:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  // reset port captured at the boundary like every other input, because it
  // fans out to every register of the core
  logic rst_q_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  // the input registers take the port's reset directly, so that an access in
  // the first cycle after reset is captured
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_valid_q <= 1'b0;
      rpt_credit_q <= 1'b0;
      upd_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      ord_valid_q <= ord_valid;
      rpt_credit_q <= rpt_credit;
      upd_credit_q <= upd_credit;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ord_data_q <= ord_data[164:40];
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // command queue, without the reserved command bits
  logic [124:0] queue_head;
  logic         clear_done;
  logic         queue_overflow;
  logic         cmd_valid;
  logic [164:0] cmd_data;
  logic         cmd_pop;

  mce_core_cmdq u_cmdq (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .start      (clear_done),
    .push_valid (ord_valid_q),
    .push_data  (ord_data_q),
    .overflow   (queue_overflow),
    .head_valid (cmd_valid),
    .head_data  (queue_head),
    .head_book  (load_select),
    .pop        (cmd_pop),
    .credit     (ord_credit)
  );

  assign cmd_data = {queue_head, 40'd0};

  // order-ID hash
  logic        look_valid;
  logic [31:0] look_id;
  logic [7:0]  look_hit;
  logic [79:0] look_slot;
  logic        look_full;
  logic        del_valid;
  logic [31:0] del_id;
  logic [9:0]  del_slot;
  logic        del_busy;
  logic        look_block;
  logic        ins_valid;
  logic [9:0]  ins_slot;

  mce_core_hash u_hash (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .clear_done (clear_done),
    .look_valid (look_valid),
    .look_id    (look_id),
    .ahead_id   (cmd_data[mce_pkg::CMD_ID_HI:mce_pkg::CMD_ID_LO]),
    .look_hit   (look_hit),
    .look_slot  (look_slot),
    .look_full  (look_full),
    .del_valid  (del_valid),
    .del_id     (del_id),
    .del_slot   (del_slot),
    .del_busy   (del_busy),
    .look_block (look_block),
    .ins_valid  (ins_valid),
    .ins_slot   (ins_slot)
  );

  // order store
  logic         rd_valid;
  logic [9:0]   rd_slot;
  logic [127:0] rd_word;
  logic [31:0]  match_id;
  logic         rd_match;
  logic         wr_valid;
  logic [9:0]   wr_slot;
  logic [127:0] wr_word;
  logic         alloc_ready;
  logic [9:0]   alloc_slot;
  logic         alloc_take;
  logic         free_valid;
  logic [9:0]   free_slot;
  logic [10:0]  order_count;

  mce_core_store u_store (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .rd_valid    (rd_valid),
    .rd_slot     (rd_slot),
    .rd_word     (rd_word),
    .match_id    (match_id),
    .rd_match    (rd_match),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_word     (wr_word),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .count       (order_count)
  );

  // best prices and book owners
  logic [4:0]  load_book;
  logic [31:0] load_select;
  logic [1:0]  load_valid;
  logic [31:0] load_price;
  logic [51:0] load_quantity;
  logic [15:0] load_level;
  logic [19:0] load_head;
  logic [19:0] load_tail;
  logic [7:0]  load_owner;
  logic [9:0]  best_write_head;
  logic [9:0]  best_write_tail;
  logic        best_write;
  logic        best_side;
  logic [4:0]  best_book;
  logic        best_write_valid;
  logic [15:0] best_write_price;
  logic [25:0] best_write_quantity;
  logic [7:0]  best_write_level;
  logic        owner_write;
  logic [4:0]  owner_book;
  logic [7:0]  owner_instrument;
  logic [4:0]  book_select;
  logic [9:0]  book_info;

  mce_core_book u_book (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .scan_en          (scan_en),
    .load_book        (load_book),
    .load_select      (load_select),
    .load_valid       (load_valid),
    .load_price       (load_price),
    .load_quantity    (load_quantity),
    .load_level       (load_level),
    .load_head        (load_head),
    .load_tail        (load_tail),
    .load_owner       (load_owner),
    .write_valid      (best_write),
    .write_book       (best_book),
    .write_side       (best_side),
    .write_best_valid (best_write_valid),
    .write_price      (best_write_price),
    .write_quantity   (best_write_quantity),
    .write_level      (best_write_level),
    .write_head       (best_write_head),
    .write_tail       (best_write_tail),
    .owner_valid      (owner_write),
    .owner_book       (owner_book),
    .owner_instrument (owner_instrument),
    .select           (book_select),
    .select_info      (book_info)
  );

  // the match unit and the trees are reset from a register, because the
  // reset port arrives late; both are idle until the hash is clear, and a
  // stray write in the first reset cycle is overwritten or never read
  logic late_rst_n;

  always_ff @(posedge clk) begin
    late_rst_n <= rst_q_n;
  end

  // price-level trees
  logic [1:0]  tree_req_valid;
  logic [1:0]  tree_req_ready;
  logic [2:0]  tree_req_op [2];
  logic [20:0] tree_req_key [2];
  logic [7:0]  tree_req_level [2];
  logic [63:0] tree_req_record [2];
  logic [1:0]  tree_rsp_valid;
  logic [1:0]  tree_rsp_ok;
  logic [20:0] tree_rsp_key [2];
  logic [7:0]  tree_rsp_level [2];
  logic [63:0] tree_rsp_record [2];
  logic [8:0]  level_count [2];
  logic [1:0]  tree_hit_next;
  logic [1:0]  level_write_valid;
  logic [1:0]  level_write_ready;
  logic [7:0]  level_write_index [2];
  logic [45:0] level_write_record [2];

  mce_price_tree u_bid_tree (
    .clk         (clk),
    .rst_n       (late_rst_n),
    .scan_en     (scan_en),
    .req_valid   (tree_req_valid[0]),
    .req_ready   (tree_req_ready[0]),
    .req_op      (tree_req_op[0]),
    .req_key     (tree_req_key[0]),
    .req_level   (tree_req_level[0]),
    .req_record  (tree_req_record[0]),
    .rsp_valid   (tree_rsp_valid[0]),
    .rsp_ok      (tree_rsp_ok[0]),
    .rsp_key     (tree_rsp_key[0]),
    .rsp_level   (tree_rsp_level[0]),
    .rsp_record  (tree_rsp_record[0]),
    .level_count (level_count[0]),
    .hit_next    (tree_hit_next[0]),
    .level_write_valid  (level_write_valid[0]),
    .level_write_ready  (level_write_ready[0]),
    .level_write_index  (level_write_index[0]),
    .level_write_record (level_write_record[0])
  );

  mce_price_tree u_ask_tree (
    .clk         (clk),
    .rst_n       (late_rst_n),
    .scan_en     (scan_en),
    .req_valid   (tree_req_valid[1]),
    .req_ready   (tree_req_ready[1]),
    .req_op      (tree_req_op[1]),
    .req_key     (tree_req_key[1]),
    .req_level   (tree_req_level[1]),
    .req_record  (tree_req_record[1]),
    .rsp_valid   (tree_rsp_valid[1]),
    .rsp_ok      (tree_rsp_ok[1]),
    .rsp_key     (tree_rsp_key[1]),
    .rsp_level   (tree_rsp_level[1]),
    .rsp_record  (tree_rsp_record[1]),
    .level_count (level_count[1]),
    .hit_next    (tree_hit_next[1]),
    .level_write_valid  (level_write_valid[1]),
    .level_write_ready  (level_write_ready[1]),
    .level_write_index  (level_write_index[1]),
    .level_write_record (level_write_record[1])
  );

  // report formatter queues
  logic         rpt_push;
  logic [127:0] rpt_word;
  logic         rpt_space;
  logic         upd_push;
  logic [95:0]  upd_word;
  logic         upd_space;
  logic         upd_reserve;
  logic [1:0]   upd_reserve_index;
  logic         upd_fill;
  logic [1:0]   upd_fill_index;
  logic [95:0]  upd_fill_word;
  logic         upd_fill_keep;
  logic         exec_sent;
  logic         rpt_credit_overflow;
  logic         upd_credit_overflow;

  mce_core_report u_report (
    .clk                 (clk),
    .rst_n               (rst_q_n),
    .scan_en             (scan_en),
    .rpt_push            (rpt_push),
    .rpt_word            (rpt_word),
    .rpt_space           (rpt_space),
    .upd_push            (upd_push),
    .upd_word            (upd_word),
    .upd_space           (upd_space),
    .upd_reserve         (upd_reserve),
    .upd_reserve_index   (upd_reserve_index),
    .upd_fill            (upd_fill),
    .upd_fill_index      (upd_fill_index),
    .upd_fill_word       (upd_fill_word),
    .upd_fill_keep       (upd_fill_keep),
    .rpt_valid           (rpt_valid),
    .rpt_data            (rpt_data),
    .rpt_credit          (rpt_credit_q),
    .upd_valid           (upd_valid),
    .upd_data            (upd_data),
    .upd_credit          (upd_credit_q),
    .exec_sent           (exec_sent),
    .rpt_credit_overflow (rpt_credit_overflow),
    .upd_credit_overflow (upd_credit_overflow)
  );

  // match unit
  logic [31:0] halt;
  logic        command_done;
  logic        command_rejected;

  mce_core_match u_match (
    .clk                 (clk),
    .rst_n               (late_rst_n),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .halt                (halt),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_pop             (cmd_pop),
    .look_valid          (look_valid),
    .look_id             (look_id),
    .look_hit            (look_hit),
    .look_slot           (look_slot),
    .look_full           (look_full),
    .del_valid           (del_valid),
    .del_id              (del_id),
    .del_slot            (del_slot),
    .del_busy            (del_busy),
    .look_block          (look_block),
    .ins_valid           (ins_valid),
    .ins_slot            (ins_slot),
    .rd_valid            (rd_valid),
    .rd_slot             (rd_slot),
    .rd_word             (rd_word),
    .match_id            (match_id),
    .rd_match            (rd_match),
    .wr_valid            (wr_valid),
    .wr_slot             (wr_slot),
    .wr_word             (wr_word),
    .alloc_ready         (alloc_ready),
    .alloc_slot          (alloc_slot),
    .alloc_take          (alloc_take),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .order_count         (order_count),
    .load_book           (load_book),
    .load_valid          (load_valid),
    .load_price          (load_price),
    .load_quantity       (load_quantity),
    .load_level          (load_level),
    .load_head           (load_head),
    .load_tail           (load_tail),
    .load_owner          (load_owner),
    .best_write          (best_write),
    .best_book           (best_book),
    .best_side           (best_side),
    .best_write_valid    (best_write_valid),
    .best_write_price    (best_write_price),
    .best_write_quantity (best_write_quantity),
    .best_write_level    (best_write_level),
    .best_write_head     (best_write_head),
    .best_write_tail     (best_write_tail),
    .owner_write         (owner_write),
    .owner_book          (owner_book),
    .owner_instrument    (owner_instrument),
    .tree_req_valid      (tree_req_valid),
    .tree_req_ready      (tree_req_ready),
    .tree_req_op         (tree_req_op),
    .tree_req_key        (tree_req_key),
    .tree_req_level      (tree_req_level),
    .tree_req_record     (tree_req_record),
    .tree_rsp_valid      (tree_rsp_valid),
    .tree_hit_next       (tree_hit_next),
    .tree_rsp_ok         (tree_rsp_ok),
    .tree_rsp_key        (tree_rsp_key),
    .tree_rsp_level      (tree_rsp_level),
    .tree_rsp_record     (tree_rsp_record),
    .level_count         (level_count),
    .level_write_valid   (level_write_valid),
    .level_write_ready   (level_write_ready),
    .level_write_index   (level_write_index),
    .level_write_record  (level_write_record),
    .rpt_push            (rpt_push),
    .rpt_word            (rpt_word),
    .rpt_space           (rpt_space),
    .upd_push            (upd_push),
    .upd_word            (upd_word),
    .upd_space           (upd_space),
    .upd_reserve         (upd_reserve),
    .upd_reserve_index   (upd_reserve_index),
    .upd_fill            (upd_fill),
    .upd_fill_index      (upd_fill_index),
    .upd_fill_word       (upd_fill_word),
    .upd_fill_keep       (upd_fill_keep),
    .command_done        (command_done),
    .command_rejected    (command_rejected)
  );

  // core registers
  mce_core_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_q_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid_q),
    .cfg_we           (cfg_we_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .halt             (halt),
    .book_select      (book_select),
    .book_info        (book_info),
    .ready            (clear_done),
    .orders           (order_count),
    .bid_levels       (level_count[0]),
    .ask_levels       (level_count[1]),
    .command_done     (command_done),
    .command_rejected (command_rejected),
    .exec_sent        (exec_sent),
    .error_set        ({upd_credit_overflow, rpt_credit_overflow, queue_overflow})
  );

endmodule

module mce_top_dispatch #(
  parameter int NUM_CORES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // skid buffer head and the dispatch stage behind it
  input  logic                 skid_valid,
  input  logic [127:40]        skid_head,
  input  logic [7:0]           skid_instr_next,
  input  logic                 stage_valid,
  input  logic [127:40]        stage_data,
  output logic                 stage_load,
  output logic                 take,
  output logic                 take_reject,
  output logic [2:0]           take_core,
  output logic [4:0]           take_book,

  // credits
  input  logic [NUM_CORES-1:0] core_credit,
  input  logic                 reject_credit,
  output logic [NUM_CORES-1:0] core_ready,
  output logic                 cores_ready,

  // control access
  input  logic                 table_read,
  input  logic                 table_write,
  input  logic [7:0]           table_addr,
  input  logic [8:0]           table_wdata,
  output logic [8:0]           table_rdata,
  output logic [31:0]          reject_count
);

  import mce_pkg::*;

  localparam int REJECT_DEPTH = 4;

  // instrument table; each group of 16 entries has its own copy of the reset,
  // so that no reset net reaches all 2,304 table flops; the table leaves reset
  // one cycle after the dispatch, before any table write can arrive
  logic [8:0]  entry [NUM_INSTRUMENTS];
  logic [15:0] table_rst_n;

  always_ff @(posedge clk) begin
    table_rst_n <= {16{rst_n}};
  end

  for (genvar i = 0; i < NUM_INSTRUMENTS; i++) begin : g_table
    localparam logic [2:0] RESET_CORE = 3'(i / NUM_BOOKS);
    localparam logic [4:0] RESET_BOOK = 5'(i % NUM_BOOKS);
    localparam logic RESET_ENABLE = (i / NUM_BOOKS) < NUM_CORES;

    logic       entry_clk;
    logic [8:0] word;

    mce_clock_gate u_gate (
      .clk     (clk),
      .enable  (!table_rst_n[i/16] | (table_write & (table_addr == 8'(i)))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!table_rst_n[i/16])
        word <= {RESET_ENABLE, RESET_BOOK, RESET_CORE};
      else
        word <= table_wdata;
    end

    assign entry[i] = word;
  end

  // lookup; the address is a register, set one cycle ahead to the command
  // that will be at the skid buffer's head, to the dispatch stage's command
  // after a table write, or to a control read
  typedef enum logic [1:0] {
    READ_SKID,
    READ_STAGE,
    READ_CONTROL
  } read_mode_t;

  read_mode_t  read_mode;
  logic [7:0]  read_addr_next;
  logic [15:0] read_high;
  logic [15:0] read_low;
  logic [8:0]  read_entry;
  logic        read_present;
  logic        read_cancel;
  logic        stale;
  logic        stale_next;
  logic        refresh;
  logic [7:0]  stage_instr_next;

  // the address is held decoded, as one of 16 groups and one of 16 entries in
  // each, so that the read is an and-or tree from registers
  logic [15:0][8:0] group_entry;

  always_comb begin
    read_entry = '0;
    for (int g = 0; g < 16; g++) begin
      group_entry[g] = '0;
      for (int i = 0; i < 16; i++)
        group_entry[g] = group_entry[g] | ({9{read_low[i]}} & entry[16*g+i]);
      read_entry = read_entry | ({9{read_high[g]}} & group_entry[g]);
    end
  end

  // control reads are registered here and taken by the control port a cycle later
  logic rdata_clk;

  mce_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_mode == READ_CONTROL),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    table_rdata <= read_entry;
  end

  if (NUM_CORES == 8) begin : g_all_present
    assign read_present = 1'b1;
  end else begin : g_some_present
    assign read_present = (read_entry[2:0] < 3'(NUM_CORES));
  end

  assign read_cancel = (read_mode == READ_STAGE) ? (stage_data[CMD_OP_HI:CMD_OP_LO] == OP_CANCEL)
                                                 : (skid_head[CMD_OP_HI:CMD_OP_LO] == OP_CANCEL);

  // a table write may change the stage's entry, so the stage is looked up again
  assign refresh = stale & (read_mode == READ_STAGE);
  assign stale_next = table_write | (stale & !refresh);
  assign stage_instr_next = stage_load ? skid_head[CMD_INSTR_HI:CMD_INSTR_LO]
                                       : stage_data[CMD_INSTR_HI:CMD_INSTR_LO];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
      read_mode <= READ_SKID;
    end else begin
      stale <= stale_next;
      if (table_read)
        read_mode <= READ_CONTROL;
      else if (stale_next)
        read_mode <= READ_STAGE;
      else
        read_mode <= READ_SKID;
    end
  end

  always_comb begin
    if (table_read)
      read_addr_next = table_addr;
    else if (stale_next)
      read_addr_next = stage_instr_next;
    else
      read_addr_next = skid_instr_next;
  end

  always_ff @(posedge clk) begin
    read_high <= 16'd1 << read_addr_next[7:4];
    read_low <= 16'd1 << read_addr_next[3:0];
  end

  // dispatch stage mapping; a command passes on to its core when the core is
  // present and the entry enabled, or when it is a cancel
  logic       stage_pass;
  logic [2:0] stage_core;
  logic [4:0] stage_book;
  logic       has_credit;
  logic       reject_space;

  assign stage_load = skid_valid & (!stage_valid | take) & !stale & (read_mode == READ_SKID);

  logic stage_clk;

  mce_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load | refresh),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pass <= read_present & (read_entry[8] | read_cancel);
    stage_core <= read_entry[2:0];
    stage_book <= read_entry[7:3];
  end

  // take decision, from registers only
  logic [NUM_CORES-1:0] credit_nonzero;

  always_comb begin
    has_credit = 1'b0;
    for (int c = 0; c < NUM_CORES; c++)
      if (stage_core == 3'(c))
        has_credit = credit_nonzero[c];
  end

  assign take = stage_valid & !stale & (stage_pass ? has_credit : reject_space);
  assign take_reject = !stage_pass;
  assign take_core = stage_core;
  assign take_book = stage_book;

  // order credits
  for (genvar c = 0; c < NUM_CORES; c++) begin : g_credit
    logic [3:0] count;
    logic [3:0] count_next;
    logic       sent;

    assign sent = take & stage_pass & (stage_core == 3'(c));
    assign count_next = count + 4'(core_credit[c]) - 4'(sent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        credit_nonzero[c] <= 1'b0;
        core_ready[c] <= 1'b0;
      end else begin
        count <= count_next;
        credit_nonzero[c] <= (count_next != '0);
        if (count == 4'(CMDQ_DEPTH))
          core_ready[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cores_ready <= 1'b0;
    else
      cores_ready <= &core_ready;
  end

  // reject credits, local to the band
  logic [2:0] reject_credits;
  logic [2:0] reject_credits_next;

  assign reject_credits_next = reject_credits + 3'(reject_credit) - 3'(take & !stage_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_credits <= 3'(REJECT_DEPTH);
      reject_space <= 1'b1;
    end else begin
      reject_credits <= reject_credits_next;
      reject_space <= (reject_credits_next != '0);
    end
  end

  // reject counter
  logic count_clk;

  mce_clock_gate u_count_gate (
    .clk     (clk),
    .enable  ((take & !stage_pass) | !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      reject_count <= '0;
    else
      reject_count <= reject_count + 32'd1;
  end

endmodule

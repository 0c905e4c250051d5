module mce_top_control #(
  parameter int NUM_CORES = 8
) (
  // management domain
  input  logic                 mgmt_clk,
  input  logic                 mgmt_rst_n,
  input  logic                 ctl_req,
  input  logic                 ctl_we,
  input  logic [11:0]          ctl_addr,
  input  logic [31:0]          ctl_wdata,
  output logic                 ctl_ack,
  output logic [31:0]          ctl_rdata,

  // main domain
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // dispatch table and cluster registers
  output logic                 table_read,
  output logic                 table_write,
  output logic [7:0]           table_addr,
  output logic [8:0]           table_wdata,
  input  logic [8:0]           table_rdata,
  input  logic [31:0]          next_sequence,
  input  logic [31:0]          reject_count,
  input  logic [NUM_CORES-1:0] core_ready,
  input  logic                 credit_overflow,

  // register chain to the cores
  output logic [NUM_CORES-1:0] cfg_valid,
  output logic                 cfg_we,
  output logic [5:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic                 cfg_rvalid,
  input  logic [31:0]          cfg_rdata
);

  import mce_pkg::*;

  // front end, management clock
  logic        front_req;
  logic        front_we;
  logic [11:0] front_addr;
  logic [31:0] front_wdata;
  logic        done;
  logic        done_sync;
  logic        ack_next;
  logic [31:0] response;

  always_ff @(posedge mgmt_clk) begin
    front_we <= ctl_we;
    front_addr <= ctl_addr;
    front_wdata <= ctl_wdata;
  end

  // the acknowledge also marks the access as served: it holds until ctl_req
  // falls whatever done does, and the request sent to the main domain stays
  // low meanwhile, so fields that the host changes after the acknowledge are
  // never taken for a new access
  assign ack_next = (done_sync & ctl_req) | (ctl_ack & (ctl_req | done_sync));

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      front_req <= 1'b0;
      ctl_ack <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      front_req <= ctl_req & !ack_next;
      ctl_ack <= ack_next;
      if (ack_next & !ctl_ack)
        ctl_rdata <= response;
    end
  end

  mce_sync #(.STAGES(2)) u_done_sync (
    .clk (mgmt_clk),
    .d   (done),
    .q   (done_sync)
  );

  // request crossing; the request fields are held by the host until the
  // acknowledge, and are copied one cycle after the request is seen
  logic req_sync;

  mce_sync #(.STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (front_req),
    .q   (req_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    LATCH,
    EXECUTE,
    WAIT_TABLE,
    READ_TABLE,
    WAIT_CORE,
    DONE
  } state_t;

  state_t      state;
  logic        aborted;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        is_table;
  logic        is_core;
  logic [2:0]  access_core;
  logic        core_present;
  logic        finish;
  logic        error_flag;
  logic [4:0]  settle;

  assign is_table = (access_addr[11:8] == 4'h0);
  assign is_core = (access_addr[11:9] == 3'b100);
  assign access_core = access_addr[8:6];

  if (NUM_CORES == 8) begin : g_all_present
    assign core_present = 1'b1;
  end else begin : g_some_present
    assign core_present = (access_core < 3'(NUM_CORES));
  end

  // table strobes come from registers; they are high in the one cycle that a
  // table access spends in EXECUTE, and the registered read data follows two
  // cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_read <= (state == LATCH) & (front_addr[11:8] == 4'h0) & !front_we;
      table_write <= (state == LATCH) & (front_addr[11:8] == 4'h0) & front_we;
    end
  end

  assign table_addr = access_addr[7:0];
  assign table_wdata = access_wdata[8:0];

  // core accesses wait until every core has left its reset, which trails the
  // band by the station pipeline
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else if (!settle[4])
      settle <= settle + 5'd1;
  end

  always_comb begin
    finish = 1'b0;
    case (state)
      EXECUTE: finish = !(is_table & !access_we) & (!is_core | !core_present);
      READ_TABLE: finish = 1'b1;
      WAIT_CORE: finish = cfg_rvalid;
      default: finish = 1'b0;
    endcase
  end

  // a request that falls before the access ends marks it aborted: the access
  // still finishes, so that the chain keeps one access outstanding, but done
  // is not raised
  logic abandon;

  assign abandon = aborted | !req_sync;

  // done is cleared only by the falling request, not by the main reset: a
  // reset after done must not let the request still high start the access again
  always_ff @(posedge clk) begin
    if (!req_sync)
      done <= 1'b0;
    else if (rst_n & finish & !abandon)
      done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if ((state != IDLE) & (state != DONE) & !req_sync)
        aborted <= 1'b1;
      if (finish) begin
        state <= abandon ? IDLE : DONE;
      end else begin
        case (state)
          IDLE: begin
            aborted <= 1'b0;
            if (req_sync & !done)
              state <= LATCH;
          end
          LATCH: begin
            state <= EXECUTE;
          end
          EXECUTE: begin
            if (is_table)
              state <= WAIT_TABLE;
            else if (settle[4]) begin
              for (int c = 0; c < NUM_CORES; c++)
                cfg_valid[c] <= (access_core == 3'(c));
              state <= WAIT_CORE;
            end
          end
          WAIT_TABLE: begin
            state <= READ_TABLE;
          end
          DONE: begin
            if (!req_sync)
              state <= IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // the access fields cross from the management domain, so they keep a plain load enable
  always_ff @(posedge clk) begin
    if (state == LATCH) begin
      access_we <= front_we;
      access_addr <= front_addr;
      access_wdata <= front_wdata;
    end
  end

  // register chain command
  logic chain_clk;

  mce_clock_gate u_chain_gate (
    .clk     (clk),
    .enable  ((state == EXECUTE) & is_core),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    cfg_we <= access_we;
    cfg_addr <= access_addr[5:0];
    cfg_wdata <= access_wdata;
  end

  // response, held from before done rises until the next access; it has no
  // reset, so that a main reset during an acknowledge cannot change it
  logic response_clk;

  mce_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (((state == EXECUTE) & finish) | (state == READ_TABLE) | ((state == WAIT_CORE) & finish)),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == EXECUTE) begin
      if (access_we)
        response <= '0;
      else begin
        case (access_addr)
          TREG_INFO: response <= 32'(NUM_CORES);
          TREG_SEQUENCE: response <= next_sequence;
          TREG_REJECTS: response <= reject_count;
          TREG_STATUS: response <= 32'(core_ready);
          TREG_ERROR: response <= {31'd0, error_flag};
          default: response <= '0;
        endcase
      end
    end else if (state == READ_TABLE)
      response <= {23'd0, table_rdata};
    else
      response <= cfg_rdata;
  end

  // errors, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_flag <= 1'b0;
    else if (credit_overflow)
      error_flag <= 1'b1;
    else if ((state == EXECUTE) & access_we & (access_addr == TREG_ERROR) & access_wdata[0])
      error_flag <= 1'b0;
  end

endmodule

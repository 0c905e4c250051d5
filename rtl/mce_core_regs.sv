module mce_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic [31:0] halt,
  output logic [4:0]  book_select,
  input  logic [9:0]  book_info,
  input  logic        ready,
  input  logic [10:0] orders,
  input  logic [8:0]  bid_levels,
  input  logic [8:0]  ask_levels,
  input  logic        command_done,
  input  logic        command_rejected,
  input  logic        exec_sent,
  input  logic [2:0]  error_set
);

  import mce_pkg::*;

  logic [31:0] commands;
  logic [31:0] fills;
  logic [31:0] rejects;
  logic [2:0]  errors;
  logic [2:0]  error_clear;
  logic [31:0] read_data;

  assign error_clear = (cfg_valid && cfg_we && (cfg_addr == CREG_ERROR)) ? cfg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt <= 32'd0;
      book_select <= 5'd0;
      commands <= 32'd0;
      fills <= 32'd0;
      rejects <= 32'd0;
      errors <= 3'd0;
    end else begin
      if (cfg_valid && cfg_we && (cfg_addr == CREG_HALT)) begin
        halt <= cfg_wdata;
      end
      if (cfg_valid && cfg_we && (cfg_addr == CREG_BOOK_SELECT)) begin
        book_select <= cfg_wdata[4:0];
      end
      commands <= commands + {31'd0, command_done};
      fills <= fills + {31'd0, exec_sent};
      rejects <= rejects + {31'd0, command_rejected};
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  always_comb begin
    case (cfg_addr)
      CREG_HALT: read_data = halt;
      CREG_STATUS: read_data = {ready, 2'd0, ask_levels, bid_levels, orders};
      CREG_COMMANDS: read_data = commands;
      CREG_FILLS: read_data = fills;
      CREG_REJECTS: read_data = rejects;
      CREG_ERROR: read_data = {29'd0, errors};
      CREG_BOOK_SELECT: read_data = {27'd0, book_select};
      CREG_BOOK_INFO: read_data = {22'd0, book_info};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_we) ? read_data : 32'd0;
    end
  end

endmodule

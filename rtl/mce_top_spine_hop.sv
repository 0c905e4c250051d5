module mce_top_spine_hop #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out,
  input  logic             credit_in,
  output logic             credit_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      credit_out <= credit_in;
    end
  end

  mce_clock_gate u_gate (
    .clk     (clk),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule

// Memory BIST engine from reset, in functional mode

module memory_bist_reset_proof
  import rdo_pkg::*;
#(
  parameter int ADDR_W = FIFO_ADDR_W,
  parameter int COUNT = GROUP_REGIONS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic done,
  output logic [COUNT-1:0] fail,
  output bist_request_t request,
  input  logic [COUNT-1:0][31:0] a_data,
  input  logic [COUNT-1:0][31:0] b_data
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Keep start low in reset, as the register that drives it in either level does
  rule_implies u_start_rule (
    .check(1'b0),
    .condition({63'b0, ~rst_n}),
    .consequence({63'b0, ~start})
  );

  memory_bist #(
    .ADDR_W(ADDR_W),
    .COUNT(COUNT)
  ) u_unit (
    .test_mode(1'b0),
    .*
  );

endmodule

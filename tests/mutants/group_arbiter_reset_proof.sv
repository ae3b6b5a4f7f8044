// Group arbiter from reset, with its pops checked against the heads

module group_arbiter_reset_proof
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] head_valid,
  input  logic [3:0][31:0] head_word,
  output logic [3:0] head_pop,
  input  logic [7:0] open_frame,
  input  logic credit_return,
  output logic out_valid,
  output logic [33:0] out_word
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Check that only a valid head is popped
  rule_implies u_pop_check (
    .check(1'b1),
    .condition({60'b0, head_pop}),
    .consequence({60'b0, head_valid})
  );

  group_arbiter u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

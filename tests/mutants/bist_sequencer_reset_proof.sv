// BIST sequencer from reset, with its start checked low in reset

module bist_sequencer_reset_proof (
  input  logic clk,
  input  logic rst_n,
  input  logic start_request,
  input  logic enable,
  output logic bist_start,
  input  logic [4:0] engine_done,
  input  logic [19:0] engine_fail,
  output logic running,
  output logic done,
  output logic passed,
  output logic [19:0] fail
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Check that the engines see no start in reset
  rule_implies u_start_check (
    .check(1'b1),
    .condition({63'b0, ~rst_n}),
    .consequence({63'b0, ~bist_start})
  );

  bist_sequencer u_unit (
    .*
  );

endmodule

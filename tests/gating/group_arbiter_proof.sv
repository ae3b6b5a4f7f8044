// Group arbiter with scan held off

module group_arbiter_proof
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

  group_arbiter u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

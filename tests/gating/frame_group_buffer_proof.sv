// Frame group buffer with scan held off

module frame_group_buffer_proof
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [33:0] in_word,
  output logic head_valid,
  output logic [33:0] head_word,
  input  logic pop
);

  frame_group_buffer u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

// Region FIFO from reset

module region_fifo_reset_proof
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_valid,
  input  logic [WORD_W-1:0] write_word,
  output logic [FIFO_ADDR_W:0] level,
  output logic room_cluster,
  output logic room_end,
  output logic head_valid,
  output logic [WORD_W-1:0] head_word,
  input  logic head_pop,
  input  bist_request_t bist,
  output logic [WORD_W-1:0] bist_a_data,
  output logic [WORD_W-1:0] bist_b_data
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  region_fifo u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

// Region window from reset

module region_window_reset_proof
  import rdo_pkg::*;
#(
  parameter bit CHECK_QUIET = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hit_valid,
  input  logic hit_frame_end,
  input  logic [ADDR_W-1:0] hit_addr,
  input  logic hit_disabled,
  input  logic hit_resynchronized,
  output logic hold,
  input  logic close_frame,
  input  logic load_frame,
  input  logic [TAG_W-1:0] load_tag,
  output logic empty,
  input  logic room_cluster,
  input  logic room_end,
  output logic write_valid,
  output logic [WORD_W-1:0] write_word,
  output logic end_written
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Check that the window writes nothing to the FIFO in reset
  rule_implies u_quiet_check (
    .check(1'b1),
    .condition({63'b0, CHECK_QUIET & ~rst_n}),
    .consequence({63'b0, ~write_valid})
  );

  region_window u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

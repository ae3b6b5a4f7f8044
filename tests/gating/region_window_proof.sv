// Region window with scan held off

module region_window_proof
  import rdo_pkg::*;
(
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

  region_window u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

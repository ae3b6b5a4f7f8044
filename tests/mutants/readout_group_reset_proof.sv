// Readout group partition from reset, in functional mode

module readout_group_reset_proof (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [63:0] region_addr,
  input  logic [3:0] region_valid,
  input  logic [3:0] region_frame_end,
  output logic [3:0] region_ready,
  output logic grp_valid,
  output logic [33:0] grp_word,
  input  logic grp_credit,
  input  logic [7:0] open_frame,
  input  logic throttle,
  input  logic [3:0] region_enable,
  input  logic bist_start,
  output logic bist_done,
  output logic [3:0] bist_fail
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk_core),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  readout_group u_unit (
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(),
    .*
  );

endmodule

// Region unit from reset

module region_unit_reset_proof
  import rdo_pkg::*;
#(
  parameter bit PARTITION_INPUTS = 0,
  parameter bit FRAME_STEPS = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] port_addr,
  input  logic port_valid,
  input  logic port_frame_end,
  output logic port_ready,
  input  logic enable,
  input  logic throttle,
  input  logic [7:0] open_frame,
  output logic head_valid,
  output logic [31:0] head_word,
  input  logic head_pop,
  input  bist_request_t bist,
  output logic [31:0] bist_a_data,
  output logic [31:0] bist_b_data
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Hold an offered transfer until it is taken, as the matrix does
  port_hold_rule u_port_rule (
    .clk(clk),
    .valid(port_valid),
    .ready(port_ready),
    .payload({15'b0, port_frame_end, port_addr})
  );

  // Pop only a valid head, as the group arbiter does
  rule_implies u_pop_rule (
    .check(1'b0),
    .condition({63'b0, head_pop}),
    .consequence({63'b0, head_valid})
  );

  // Drive enable and throttle as the partition's registers do, where asked: reset to enabled and free
  rule_implies u_reset_values (
    .check(1'b0),
    .condition({62'b0, {2{PARTITION_INPUTS & ~rst_n}}}),
    .consequence({62'b0, enable, ~throttle})
  );

  // Keep the BIST request idle, as the engine holds it outside a run, where asked
  rule_implies u_bist_idle (
    .check(1'b0),
    .condition({63'b0, PARTITION_INPUTS}),
    .consequence({63'b0, bist == '0})
  );

  // Step the open frame by one from frame 0, as the frame builder does, where asked
  count_rule u_frame_rule (
    .clk(clk),
    .rst_n(rst_n | ~FRAME_STEPS),
    .count(FRAME_STEPS ? open_frame : 8'd0)
  );

  region_unit u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

// Test access port from reset, in functional mode

module jtag_tap_reset_proof (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic start_request,
  input  logic bist_done,
  input  logic bist_passed,
  input  logic [19:0] bist_fail
);

  // Start with tck low
  clock_ratio_rule u_clock_rule (
    .fast(tck),
    .slow(tck),
    .low(4'd0),
    .high(4'd15)
  );

  // Hold trst_n for 150 ns, three tck periods, and release it at an edge of tck
  reset_edge_rule u_reset_rule (
    .clk(tck),
    .rst_n(trst_n),
    .edges(6'd3)
  );

  release_rule u_release (
    .clk(tck),
    .rst_n(trst_n)
  );

  // Drive tms and tdi at the rising edges of tck
  domain_rule u_inputs (
    .clk(tck),
    .signals({62'b0, tms, tdi})
  );

  // Tie the metal revision as a base-layer release's tie cells do
  jtag_tap u_unit (
    .test_mode(1'b0),
    .metal_revision(4'd0),
    .*
  );

endmodule

// Timing command decoder from reset

module timing_decoder_reset_proof (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] timing_cmd,
  output logic strobe,
  output logic [23:0] strobe_orbit,
  output logic orbit_reset,
  output logic parity_error,
  output logic [23:0] orbit
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  timing_decoder u_unit (
    .*
  );

endmodule

// Orbit table with scan held off

module orbit_table_proof (
  input  logic clk,
  input  logic rst_n,

  // Decoded timing commands
  input  logic strobe,
  input  logic [23:0] strobe_orbit,
  input  logic orbit_reset,
  input  logic parity_error,

  // Frame being opened, and the step to the next one
  input  logic [15:0] frame_number,
  input  logic count_missing,
  input  logic frame_advance,
  output logic strobe_arrived,
  output logic entry_overwritten,
  output logic [23:0] frame_orbit,

  // Status
  output logic [15:0] strobe_count,
  output logic suspect
);

  orbit_table u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

// Register file with scan held off

module register_file_proof
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Access from the register port
  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [15:0] access_data,
  output logic [15:0] read_data,

  // Configuration
  output logic [15:0] region_enable,
  output logic [10:0] throttle_high,
  output logic [10:0] throttle_low,
  output logic bist_enable,

  // Status
  input  logic [15:0] frame_number,
  input  logic throttle,
  input  logic orbit_suspect,
  input  logic [11:0] buffer_level,
  input  logic [15:0] strobe_count,
  input  logic [23:0] orbit,
  input  logic parity_error,
  input  logic stale_word,
  input  logic late_word,
  input  logic orbit_flagged,
  input  logic end_valid,
  input  logic [3:0] end_region,
  input  logic [7:0] end_clusters,
  input  logic [7:0] end_dropped,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_passed
);

  register_file u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

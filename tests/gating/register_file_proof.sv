// Register file with scan held off. REVISION (address 0x0E), added in release 1.5, and THROTTLE_SEEN (STATUS bit 5),
// added in release 1.5.1, are both outside every clock gate and read zero in release 1.2: the wrapper ties the
// metal revision low, reads zero at 0x0E and masks STATUS bit 5, so that the proof compares the gated logic alone.
// The testbench checks both (test=registers).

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

  logic [15:0] unit_read_data;

  register_file u_unit (
    .scan_en(1'b0),
    .metal_revision(8'h00),
    .read_data(unit_read_data),
    .*
  );

  assign read_data = access_address == 8'h0E ? 16'h0000
                   : access_address == 8'h09 ? unit_read_data & ~16'h0020
                   : unit_read_data;

endmodule

// Frame builder from reset, with the words that it writes checked against the packet word kinds

module frame_builder_reset_proof (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] group_valid,
  input  logic [3:0][33:0] group_word,
  output logic [3:0] group_credit,
  output logic [7:0] open_frame,
  input  logic [15:0] region_enable,
  input  logic strobe,
  input  logic [23:0] strobe_orbit,
  input  logic orbit_reset,
  input  logic parity_error,
  input  logic [11:0] buffer_free,
  input  logic throttle,
  output logic buffer_write,
  output logic [31:0] buffer_word
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Check that no written word holds 1111 in bits 31 to 28
  rule_implies u_word_check (
    .check(1'b1),
    .condition({63'b0, buffer_write}),
    .consequence({63'b0, buffer_word[31:28] != 4'hF})
  );

  frame_builder u_unit (
    .scan_en(1'b0),
    .frame_number(),
    .strobe_count(),
    .orbit_suspect(),
    .stale_word(),
    .late_word(),
    .orbit_flagged(),
    .end_valid(),
    .end_region(),
    .end_clusters(),
    .end_dropped(),
    .*
  );

endmodule

// Packet buffer with scan held off

module packet_buffer_proof
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Write side, from the frame builder
  input  logic write,
  input  logic [31:0] write_word,
  output logic [11:0] free_words,

  // Read side, towards the link encoders
  output logic head_valid,
  output logic [31:0] head_word,
  input  logic head_pop,

  // Throttle
  input  logic [10:0] throttle_high,
  input  logic [10:0] throttle_low,
  output logic throttle,
  output logic [11:0] level,

  // Memory BIST of the four banks
  input  bist_request_t bist,
  output logic [3:0][31:0] bist_a_data,
  output logic [3:0][31:0] bist_b_data
);

  packet_buffer u_unit (
    .scan_en(1'b0),
    .*
  );

endmodule

// Group arbiter, its stream to the top and the frame builder's group buffer

module group_stream_reset_proof
  import rdo_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,

  // Heads of the group's four FIFOs
  input  logic [3:0] head_valid,
  input  logic [3:0][WORD_W-1:0] head_word,
  output logic [3:0] head_pop,
  input  logic [TAG_W-1:0] open_frame,
  input  logic credit_return,

  // Frame builder side
  output logic buffer_valid,
  output logic [GROUP_WORD_W-1:0] buffer_word,
  input  logic buffer_pop,
  input  logic credit_in,
  output logic credit_out
);

  logic group_valid;
  logic [GROUP_WORD_W-1:0] group_word;
  logic stream_valid;
  logic [GROUP_WORD_W-1:0] stream_word;

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  group_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .open_frame(open_frame),
    .credit_return(credit_return),
    .out_valid(group_valid),
    .out_word(group_word)
  );

  stream_pipe #(
    .STAGES(STAGES)
  ) u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(group_valid),
    .in_word(group_word),
    .out_valid(stream_valid),
    .out_word(stream_word),
    .credit_in(credit_in),
    .credit_out(credit_out)
  );

  frame_group_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(stream_valid),
    .in_word(stream_word),
    .head_valid(buffer_valid),
    .head_word(buffer_word),
    .pop(buffer_pop)
  );

endmodule

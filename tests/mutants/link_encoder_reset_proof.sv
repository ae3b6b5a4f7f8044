// Link encoders from reset, fed with packet words

module link_encoder_reset_proof (
  input  logic clk,
  input  logic rst_n,
  input  logic link0_busy,
  input  logic link1_busy,
  input  logic head_valid,
  input  logic [31:0] head_word,
  output logic head_pop,
  output logic [19:0] link0_word,
  output logic [19:0] link1_word
);

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Offer only packet words: no kind holds 1111 in bits 31 to 28
  rule_implies u_word_rule (
    .check(1'b0),
    .condition({63'b0, head_valid}),
    .consequence({63'b0, head_word[31:28] != 4'hF})
  );

  link_encoder u_unit (
    .*
  );

endmodule

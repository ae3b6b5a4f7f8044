// Region FIFO under the group arbiter

module region_fifo_arbiter_reset_proof
  import rdo_pkg::*;
#(
  parameter int REGION = 0,
  parameter bit QUIET_IN_RESET = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Window side of the FIFO
  input  logic write_valid,
  input  logic [WORD_W-1:0] write_word,
  output logic [FIFO_ADDR_W:0] level,
  output logic room_cluster,
  output logic room_end,
  input  bist_request_t bist,
  output logic [WORD_W-1:0] bist_a_data,
  output logic [WORD_W-1:0] bist_b_data,

  // The other three heads of the group, free
  input  logic [3:0] other_valid,
  input  logic [3:0][WORD_W-1:0] other_word,
  output logic [3:0] other_pop,

  // Group stream
  input  logic [TAG_W-1:0] open_frame,
  input  logic credit_return,
  output logic out_valid,
  output logic [GROUP_WORD_W-1:0] out_word
);

  logic head_valid;
  logic [WORD_W-1:0] head_word;
  logic [3:0] heads_valid;
  logic [3:0][WORD_W-1:0] heads_word;
  logic [3:0] heads_pop;

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Take no write in reset where the proof relies on the window's own reset
  rule_implies u_quiet_rule (
    .check(1'b0),
    .condition({63'b0, QUIET_IN_RESET & ~rst_n}),
    .consequence({63'b0, ~write_valid})
  );

  region_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_word(write_word),
    .level(level),
    .room_cluster(room_cluster),
    .room_end(room_end),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(heads_pop[REGION]),
    .bist(bist),
    .bist_a_data(bist_a_data),
    .bist_b_data(bist_b_data)
  );

  // Put the FIFO in its region's place among the free heads
  always_comb begin
    heads_valid = other_valid;
    heads_word = other_word;
    heads_valid[REGION] = head_valid;
    heads_word[REGION] = head_word;
    other_pop = heads_pop;
    other_pop[REGION] = 1'b0;
  end

  group_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .head_valid(heads_valid),
    .head_word(heads_word),
    .head_pop(heads_pop),
    .open_frame(open_frame),
    .credit_return(credit_return),
    .out_valid(out_valid),
    .out_word(out_word)
  );

endmodule

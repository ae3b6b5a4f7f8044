// Cells of the mutant proofs

// Both copies start alike, and their outputs and macro pins agree while compared
module mutant_proof_pair #(
  parameter STATE_W = 1,
  parameter PIN_W = 1
) (
  input [STATE_W-1:0] gold_state,
  input [STATE_W-1:0] gate_state,
  input [PIN_W-1:0] gold_pins,
  input [PIN_W-1:0] gate_pins,
  input trigger,
  input compare
);
  always @* begin
    if ($initstate)
      assume (gold_state == gate_state);
    if (compare)
      assert (!trigger && gold_pins == gate_pins);
  end
endmodule

// Each named output rises once the reset is released
module mutant_proof_reach #(
  parameter SIGNALS_W = 1
) (
  input released,
  input [SIGNALS_W-1:0] signals
);
  genvar i;
  for (i = 0; i < SIGNALS_W; i = i + 1) begin : g_signal
    always @* cover (released && signals[i]);
  end
endmodule

// A proved invariant of the original copy, asserted where it is proved and assumed where it is used
module mutant_proof_holds (
  input check,
  input holds
);
  always @* begin
    if (check)
      assert (holds);
    else
      assume (holds);
  end
endmodule

// One port of a two-port macro as the macro reads it: after its BIST multiplexer, the address and
// the read and write controls while the port is enabled, and the data and mask while it writes
module mutant_proof_port_access #(
  parameter ADDR_W = 8,
  parameter DATA_W = 32
) (
  input CLK,
  input MEN,
  input WEN,
  input REN,
  input [ADDR_W-1:0] ADDR,
  input [DATA_W-1:0] DIN,
  input [DATA_W-1:0] BM,
  input DLY,
  input BIST_CLK,
  input BIST_EN,
  input BIST_MEN,
  input BIST_WEN,
  input BIST_REN,
  input [ADDR_W-1:0] BIST_ADDR,
  input [DATA_W-1:0] BIST_DIN,
  input [DATA_W-1:0] BIST_BM,
  output [ADDR_W+2*DATA_W+5:0] access
);
  wire clock = BIST_EN ? BIST_CLK : CLK;
  wire enable = BIST_EN ? BIST_MEN : MEN;
  wire write = enable & (BIST_EN ? BIST_WEN : WEN);
  wire read = enable & (BIST_EN ? BIST_REN : REN);
  wire [ADDR_W-1:0] address = enable ? (BIST_EN ? BIST_ADDR : ADDR) : {ADDR_W{1'b0}};
  wire [DATA_W-1:0] mask = write ? (BIST_EN ? BIST_BM : BM) : {DATA_W{1'b0}};
  wire [DATA_W-1:0] data = (BIST_EN ? BIST_DIN : DIN) & mask;
  assign access = {clock, DLY, enable, write, read, address, mask, data};
endmodule

// Both copies' registers agree, each while its condition holds, for a proof by k-induction
module mutant_proof_equal #(
  parameter STATE_W = 1
) (
  input [STATE_W-1:0] gold_state,
  input [STATE_W-1:0] gate_state,
  input [STATE_W-1:0] when
);
  always @*
    assert (((gold_state ^ gate_state) & when) == {STATE_W{1'b0}});
endmodule

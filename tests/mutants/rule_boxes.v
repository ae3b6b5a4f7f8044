// Ports of the input rules, for tools that read them as boxes

module reset_rule (
  input       clk,
  input       rst_n,
  input [5:0] edges
);
endmodule

module rule_implies (
  input        check,
  input [63:0] condition,
  input [63:0] consequence
);
endmodule

// Rules on the inputs of a proof, read as formal Verilog

// Start in reset and hold every reset for the given number of clock edges, where every step of the
// proof is an edge of the one clock
module reset_rule (
  input       clk,
  input       rst_n,
  input [5:0] edges
);

  reg       started = 1'b0;
  reg [5:0] low_edges = 6'd0;

  // Count the edges seen in reset
  always @(posedge clk) begin
    started <= 1'b1;
    if (rst_n)
      low_edges <= 6'd0;
    else if (low_edges != edges)
      low_edges <= low_edges + 6'd1;
  end

  always @* begin
    if (!started || ((low_edges != 6'd0) && (low_edges != edges)))
      assume (!rst_n);
  end

endmodule

// Start in reset and hold every reset for the given number of rising edges of its clock, where
// several clocks run
module reset_edge_rule (
  input       clk,
  input       rst_n,
  input [5:0] edges
);

  reg       started = 1'b0;
  reg       clk_before = 1'b0;
  reg       rst_n_before = 1'b0;
  reg [5:0] low_edges = 6'd0;

  // Count the rising edges since the reset was asserted
  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    rst_n_before <= rst_n;
    if (rst_n)
      low_edges <= 6'd0;
    else if (clk && !clk_before && low_edges != edges)
      low_edges <= low_edges + 6'd1;
  end

  always @* begin
    if (!started || (!rst_n_before && low_edges != edges))
      assume (!rst_n);
  end

endmodule

// Each condition bit implies its consequence bit, assumed or, with check high, asserted
module rule_implies (
  input        check,
  input [63:0] condition,
  input [63:0] consequence
);

  always @* begin
    if (check)
      assert ((condition & ~consequence) == 64'd0);
    else
      assume ((condition & ~consequence) == 64'd0);
  end

endmodule

// An offered transfer stays offered, and unchanged, until it is taken
module port_hold_rule (
  input        clk,
  input        valid,
  input        ready,
  input [31:0] payload
);

  reg        waiting = 1'b0;
  reg [31:0] held = 32'd0;

  always @(posedge clk) begin
    waiting <= valid && !ready;
    held <= payload;
  end

  always @* begin
    if (waiting)
      assume (valid && payload == held);
  end

endmodule

// A frame count that is zero in reset and then steps by at most one a cycle
module count_rule (
  input       clk,
  input       rst_n,
  input [7:0] count
);

  reg [7:0] previous = 8'd0;

  always @(posedge clk)
    previous <= count;

  always @* begin
    if (!rst_n)
      assume (count == 8'd0);
    else
      assume (count == previous || count == previous + 8'd1);
  end

endmodule

// Two asynchronous clocks at a fixed ratio: RATIO_LOW to RATIO_HIGH rising edges of the fast
// clock between rising edges of the slow one, in any phase. Both start low.
module clock_ratio_rule (
  input       fast,
  input       slow,
  input [3:0] low,
  input [3:0] high
);

  reg       started = 1'b0;
  reg       fast_before = 1'b0;
  reg       slow_before = 1'b0;
  reg [3:0] edges = 4'd0;
  reg       counting = 1'b0;

  wire fast_rise = fast && !fast_before;
  wire slow_rise = slow && !slow_before;

  always @($global_clock) begin
    started <= 1'b1;
    fast_before <= fast;
    slow_before <= slow;
    if (slow_rise) begin
      edges <= fast_rise ? 4'd1 : 4'd0;
      counting <= 1'b1;
    end else if (fast_rise) begin
      edges <= edges + 4'd1;
    end
  end

  always @* begin
    if (!started)
      assume (!fast && !slow);
    if (counting && slow_rise)
      assume (edges + fast_rise >= low);
    if (counting && fast_rise && !slow_rise)
      assume (edges < high);
  end

endmodule

// Inputs of one clock domain, which change only at its rising edges
module domain_rule (
  input        clk,
  input [63:0] signals
);

  reg        clk_before = 1'b0;
  reg [63:0] before = 64'd0;
  reg        started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    before <= signals;
  end

  always @* begin
    if (started && !(clk && !clk_before))
      assume (signals == before);
  end

endmodule

// A reset that is asserted at any time and released at a rising edge of its clock
module release_rule (
  input clk,
  input rst_n
);

  reg clk_before = 1'b0;
  reg rst_n_before = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    rst_n_before <= rst_n;
  end

  always @* begin
    if (rst_n && !rst_n_before)
      assume (clk && !clk_before);
  end

endmodule

// The requester of the register port: a request rises only while the acknowledge is low, and the
// access stays as it is until the acknowledge rises
module register_request_rule (
  input        clk,
  input        request,
  input        acknowledge,
  input [24:0] access
);

  reg        request_before = 1'b0;
  reg        acknowledge_before = 1'b0;
  reg [24:0] access_before = 25'd0;

  always @(posedge clk) begin
    request_before <= request;
    acknowledge_before <= acknowledge;
    access_before <= access;
  end

  always @* begin
    if (request && !request_before)
      assume (!acknowledge_before);
    if (request_before && !acknowledge_before)
      assume (request && access == access_before);
  end

endmodule

// Link busy bus-functional model

module busy_bfm
  import rdo_tb_pkg::*;
(
  input  logic clk,
  output logic link0_busy,
  output logic link1_busy
);

  int burst;
  int phase;
  int unsigned random_state;

  initial begin
    link0_busy = 1'b0;
    link1_busy = 1'b0;
    burst = 0;
    phase = 0;
    random_state = 32'h2545_F491;
  end

  always @(posedge clk) begin
    logic [1:0] next;

    // Remember what the design samples at this edge
    busy_history[cycle % 64] = {link1_busy, link0_busy};
    if (link0_busy || link1_busy)
      links_were_busy = 1;

    next = 2'b00;
    case (busy_mode)
      BUSY_RANDOM: begin
        if (burst == 0 && (next_random(random_state) % 100) < busy_percent)
          burst = 1 + next_random(random_state) % busy_burst_max;
        if (burst > 0) begin
          burst--;
          next = 2'b11;
          // Let one line alone go busy now and then
          if ((random_state & 32'h70) == 0)
            next = random_state[8] ? 2'b01 : 2'b10;
        end
      end
      // Both lines busy in the first busy_length cycles of every busy_period
      BUSY_PERIODIC: begin
        next = phase < busy_length ? 2'b11 : 2'b00;
        phase = phase + 1 >= busy_period ? 0 : phase + 1;
      end
      BUSY_BOTH: next = 2'b11;
      BUSY_LINK0: next = 2'b01;
      BUSY_LINK1: next = 2'b10;
      default: next = 2'b00;
    endcase
    link0_busy <= next[0];
    link1_busy <= next[1];
  end

endmodule

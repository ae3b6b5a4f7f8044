// Group arbiter

module group_arbiter
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] head_valid,
  input  logic [3:0][31:0] head_word,
  output logic [3:0] head_pop,
  input  logic [7:0] open_frame,
  input  logic credit_return,
  output logic out_valid,
  output logic [33:0] out_word
);

  logic [3:0] eligible;
  logic [1:0] pointer;
  logic [3:0] credits;
  logic [1:0] chosen;
  logic found;
  logic [1:0] candidate;
  logic send;

  // Hold back heads of frames after the open one
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      eligible[r] = head_valid[r] && (tag_distance(head_word[r][TAG_W-1:0], open_frame) <= 0);
    end
  end

  // Pick the first eligible head from the pointer on
  always_comb begin
    found = 1'b0;
    chosen = pointer;
    for (int k = 0; k < 4; k++) begin
      candidate = pointer + 2'(k);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign send = found && (credits != '0);

  always_comb begin
    head_pop = '0;
    head_pop[chosen] = send;
  end

  // Move the pointer past the granted region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (send) begin
      pointer <= chosen + 2'd1;
    end
  end

  // Count credits for the frame builder's buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(GROUP_BUFFER_DEPTH);
    end else if (send && !credit_return) begin
      credits <= credits - 4'd1;
    end else if (credit_return && !send) begin
      credits <= credits + 4'd1;
    end
  end

  // Register the output at the partition edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_word <= {chosen, head_word[chosen]};
  end

  // Check credits and grants
  credits_within_buffer : assert property (
    @(posedge clk) disable iff (!rst_n) credits <= 4'(GROUP_BUFFER_DEPTH)
  );

  pop_only_eligible : assert property (
    @(posedge clk) disable iff (!rst_n) (head_pop & ~eligible) == '0
  );

endmodule

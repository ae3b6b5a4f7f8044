// Group arbiter testbench

module tb_group_arbiter;
  import rdo_pkg::*;

  // Credit round trip from one grant to the next grant on the same credit
  localparam int FORWARD = 3;
  localparam int BACKWARD = 3;
  localparam int ROUND_TRIP = FORWARD + BACKWARD + 2;
  localparam int HORIZON = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] head_valid = '0;
  logic [3:0][31:0] head_word = '0;
  logic [3:0] head_pop;
  logic [7:0] open_frame = '0;
  logic [7:0] frame_request = '0;
  logic credit_return = 1'b0;
  logic out_valid;
  logic [33:0] out_word;

  group_arbiter u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .open_frame(open_frame),
    .credit_return(credit_return),
    .out_valid(out_valid),
    .out_word(out_word)
  );

  always #4 clk = ~clk;

  // Region FIFO heads
  logic [31:0] fifo [4][$];
  logic [3:0] offer = '1;

  // Frame builder buffer and its credit returns
  int cycle = 0;
  int buffer_level = 0;
  bit drain = 1'b1;
  bit arrival [HORIZON];
  bit credit_due [HORIZON];

  // Scoreboard
  int errors = 0;
  int checks = 0;
  int model_credits = GROUP_BUFFER_DEPTH;
  logic [3:0] last_pop = '0;
  logic [31:0] last_word = '0;
  int grants [4];
  int waited [4];
  int words_out = 0;

  function automatic bit tag_open(input logic [7:0] tag, input logic [7:0] frame);
    int distance;
    distance = (int'(tag) - int'(frame) + 256) % 256;
    return (distance == 0) || (distance >= 128);
  endfunction

  function automatic logic [31:0] cluster(input int region, input int serial, input logic [7:0] tag);
    return {1'b0, 4'(region), 12'(serial), 7'h00, tag};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic present();
    for (int r = 0; r < 4; r++) begin
      head_valid[r] = offer[r] && (fifo[r].size() != 0);
      head_word[r] = (fifo[r].size() != 0) ? fifo[r][0] : 32'h0;
    end
  endtask

  // Check what the arbiter did in the last cycle, then advance the model
  task automatic settle_previous();
    int popped;
    popped = 0;
    for (int r = 0; r < 4; r++) begin
      if (last_pop[r]) begin
        popped++;
      end
    end

    checks++;
    if (popped > 1) begin
      fail($sformatf("%0d heads popped in one cycle", popped));
    end
    if (out_valid !== (popped != 0)) begin
      fail($sformatf("out_valid %b after %0d pops", out_valid, popped));
    end
    for (int r = 0; r < 4; r++) begin
      if (last_pop[r] && out_valid === 1'b1) begin
        if (out_word !== {2'(r), last_word}) begin
          fail($sformatf("out_word %h, expected %h", out_word, {2'(r), last_word}));
        end
        void'(fifo[r].pop_front());
        grants[r]++;
        words_out++;
        if (cycle + FORWARD < HORIZON) begin
          arrival[cycle + FORWARD] = 1'b1;
        end
      end
    end

    model_credits = model_credits - popped + int'(credit_return);
    if (model_credits > GROUP_BUFFER_DEPTH) begin
      fail("credit model returned more than it took");
    end
  endtask

  // Frame builder side: fill, drain, return credits
  task automatic frame_builder();
    if (arrival[cycle]) begin
      buffer_level++;
    end
    checks++;
    if (buffer_level > GROUP_BUFFER_DEPTH) begin
      fail($sformatf("group buffer overrun, %0d words", buffer_level));
    end
    if (drain && buffer_level > 0) begin
      buffer_level--;
      if (cycle + BACKWARD < HORIZON) begin
        credit_due[cycle + BACKWARD] = 1'b1;
      end
    end
    credit_return = credit_due[cycle];
  endtask

  // Check this cycle's grant against the rules
  task automatic check_grant();
    bit any_open;
    int chosen;
    any_open = 1'b0;
    chosen = -1;
    for (int r = 0; r < 4; r++) begin
      if (head_valid[r] && tag_open(head_word[r][7:0], open_frame)) begin
        any_open = 1'b1;
      end
      if (head_pop[r]) begin
        chosen = r;
        if (!head_valid[r]) begin
          fail($sformatf("region %0d popped without a head", r));
        end else if (!tag_open(head_word[r][7:0], open_frame)) begin
          fail($sformatf("region %0d popped with tag %0d, open frame %0d", r, head_word[r][7:0], open_frame));
        end
      end
    end

    checks++;
    if (any_open && model_credits > 0 && head_pop == '0) begin
      fail($sformatf("no grant with %0d credits and an open head", model_credits));
    end
    if (model_credits == 0 && head_pop != '0) begin
      fail("grant without a credit");
    end

    // Count grants to others while an open head waits
    for (int r = 0; r < 4; r++) begin
      if (head_valid[r] && tag_open(head_word[r][7:0], open_frame) && chosen != r) begin
        if (chosen >= 0) begin
          waited[r]++;
        end
        if (waited[r] > 3) begin
          fail($sformatf("region %0d passed over %0d times", r, waited[r]));
        end
      end else begin
        waited[r] = 0;
      end
    end

    last_pop = head_pop;
    last_word = (chosen >= 0) ? head_word[chosen] : 32'h0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    settle_previous();
    frame_builder();
    open_frame = frame_request;
    present();
    #1;
    check_grant();
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    for (int r = 0; r < 4; r++) begin
      fifo[r].delete();
      grants[r] = 0;
      waited[r] = 0;
    end
    for (int t = 0; t < HORIZON; t++) begin
      arrival[t] = 1'b0;
      credit_due[t] = 1'b0;
    end
    offer = '1;
    drain = 1'b1;
    buffer_level = 0;
    model_credits = GROUP_BUFFER_DEPTH;
    last_pop = '0;
    credit_return = 1'b0;
    cycle = 0;
    words_out = 0;
    open_frame = frame_request;
    present();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    check_grant();
  endtask

  // Full load, every head open, credits back after the round trip
  task automatic test_fairness();
    int window;
    int low;
    int high;
    $display("test fairness: four full FIFOs, round trip %0d cycles", ROUND_TRIP);
    reset_all();
    frame_request = 8'd40;
    window = 400;
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < window; n++) begin
        fifo[r].push_back(cluster(r, n, 8'd40));
      end
    end
    open_frame = frame_request;
    present();
    #1;
    check_grant();
    repeat (window) begin
      next_cycle();
    end
    low = grants[0];
    high = grants[0];
    for (int r = 0; r < 4; r++) begin
      $display("  region %0d: %0d grants", r, grants[r]);
      low = (grants[r] < low) ? grants[r] : low;
      high = (grants[r] > high) ? grants[r] : high;
    end
    $display("  %0d words in %0d cycles", words_out, window);
    checks++;
    if (high - low > 1) begin
      fail($sformatf("grants differ by %0d over the window", high - low));
    end
    checks++;
    if (words_out < window - 2) begin
      fail($sformatf("only %0d words in %0d cycles at full load", words_out, window));
    end
  endtask

  // Random gaps in the heads and stalls in the frame builder
  task automatic test_credits();
    int stalls;
    $display("test credits: random heads, frame builder stalls");
    reset_all();
    frame_request = 8'd7;
    stalls = 0;
    for (int n = 0; n < 1500; n++) begin
      for (int r = 0; r < 4; r++) begin
        if ($urandom_range(0, 99) < 30 && fifo[r].size() < 16) begin
          fifo[r].push_back(cluster(r, n, 8'd7));
        end
      end
      offer = 4'($urandom);
      if (n % 100 == 20) begin
        drain = 1'b0;
        stalls++;
      end
      if (n % 100 == 60) begin
        drain = 1'b1;
      end
      next_cycle();
    end
    drain = 1'b1;
    offer = '1;
    repeat (100) begin
      next_cycle();
    end
    $display("  %0d stalls, %0d words, %0d left queued, buffer %0d", stalls, words_out,
             fifo[0].size() + fifo[1].size() + fifo[2].size() + fifo[3].size(), buffer_level);
    checks++;
    if (model_credits != GROUP_BUFFER_DEPTH || fifo[0].size() + fifo[1].size() + fifo[2].size() + fifo[3].size() != 0) begin
      fail($sformatf("%0d credits after the stream drained", model_credits));
    end
  endtask

  // Directed stop and restart at exactly the buffer depth
  task automatic test_credit_stop();
    int sent_earlier;
    $display("test credit stop: no returns, then one at a time");
    reset_all();
    frame_request = 8'd3;
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 20; n++) begin
        fifo[r].push_back(cluster(r, n, 8'd3));
      end
    end
    drain = 1'b0;
    repeat (20) begin
      next_cycle();
    end
    $display("  %0d words sent without returns", words_out);
    checks++;
    if (words_out != GROUP_BUFFER_DEPTH) begin
      fail($sformatf("%0d words sent on %0d credits", words_out, GROUP_BUFFER_DEPTH));
    end
    sent_earlier = words_out;
    drain = 1'b1;
    next_cycle();
    drain = 1'b0;
    repeat (20) begin
      next_cycle();
    end
    $display("  %0d more after one return", words_out - sent_earlier);
    checks++;
    if (words_out - sent_earlier != 1) begin
      fail("one returned credit did not release exactly one word");
    end
  endtask

  // Tag gating around the wrap at 255
  task automatic test_tags();
    logic [3:0] seen;
    $display("test tags: open frame 255, heads 255, 0, 254, 1");
    reset_all();
    fifo[0].push_back(cluster(0, 1, 8'd255));
    fifo[1].push_back(cluster(1, 1, 8'd0));
    fifo[2].push_back(cluster(2, 1, 8'd254));
    fifo[3].push_back(cluster(3, 1, 8'd1));
    frame_request = 8'd255;
    open_frame = frame_request;
    present();
    #1;
    check_grant();
    repeat (12) begin
      next_cycle();
    end
    seen = {fifo[3].size() == 0, fifo[2].size() == 0, fifo[1].size() == 0, fifo[0].size() == 0};
    $display("  taken at 255: %b", seen);
    checks++;
    if (seen != 4'b0101) begin
      fail($sformatf("taken %b with open frame 255, expected 0101", seen));
    end
    frame_request = 8'd0;
    repeat (12) begin
      next_cycle();
    end
    seen = {fifo[3].size() == 0, fifo[2].size() == 0, fifo[1].size() == 0, fifo[0].size() == 0};
    $display("  taken at 0: %b", seen);
    checks++;
    if (seen != 4'b0111) begin
      fail($sformatf("taken %b with open frame 0, expected 0111", seen));
    end
    frame_request = 8'd1;
    repeat (12) begin
      next_cycle();
    end
    seen = {fifo[3].size() == 0, fifo[2].size() == 0, fifo[1].size() == 0, fifo[0].size() == 0};
    $display("  taken at 1: %b", seen);
    checks++;
    if (seen != 4'b1111) begin
      fail($sformatf("taken %b with open frame 1, expected 1111", seen));
    end

    // Random tags near a wrapping open frame
    $display("test tags: random tags while the open frame wraps");
    reset_all();
    frame_request = 8'd250;
    for (int n = 0; n < 1200; n++) begin
      for (int r = 0; r < 4; r++) begin
        if ($urandom_range(0, 99) < 40 && fifo[r].size() < 8) begin
          fifo[r].push_back(cluster(r, n, frame_request + 8'($urandom_range(0, 6)) - 8'd2));
        end
      end
      if (n % 60 == 59) begin
        frame_request = frame_request + 8'd1;
      end
      if (n % 97 == 50) begin
        drain = !drain;
      end
      next_cycle();
    end
    $display("  %0d words, open frame ended at %0d", words_out, open_frame);
  endtask

  initial begin
    test_fairness();
    test_credits();
    test_credit_stop();
    test_tags();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_group_arbiter FAILED");
    end
    $display("tb_group_arbiter PASSED");
    $finish;
  end

endmodule

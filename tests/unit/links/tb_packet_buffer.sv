// Packet buffer testbench

`timescale 1ns/1ps

module tb_packet_buffer;
  import rdo_pkg::*;

  localparam real PERIOD = 7.692;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic write = 1'b0;
  logic [31:0] write_word = '0;
  logic [11:0] free_words;
  logic head_valid;
  logic [31:0] head_word;
  logic head_pop = 1'b0;
  logic [10:0] throttle_high = 11'd1536;
  logic [10:0] throttle_low = 11'd1024;
  logic throttle;
  logic [11:0] level;
  bist_request_t bist = '0;
  logic [3:0][31:0] bist_a_data;
  logic [3:0][31:0] bist_b_data;

  packet_buffer u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_word(write_word),
    .free_words(free_words),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .throttle_high(throttle_high),
    .throttle_low(throttle_low),
    .throttle(throttle),
    .level(level),
    .bist(bist),
    .bist_a_data(bist_a_data),
    .bist_b_data(bist_b_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Traffic knobs, applied at every falling edge
  int write_percent = 0;
  int pop_percent = 0;
  bit fill_only = 1'b0;
  bit manual = 1'b0;
  logic [31:0] next_word = 32'h1000_0000;

  // Scoreboard
  logic [31:0] model [$];
  logic expected_throttle = 1'b0;
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int words_written = 0;
  int words_read = 0;
  int max_level = 0;
  int throttle_changes = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Drive the writer and the reader between edges
  always @(negedge clk) begin
    if (!manual) begin
      write <= 1'b0;
      head_pop <= 1'b0;
    end
    if (rst_n && !manual) begin
      if ((free_words != '0) && ($urandom_range(99) < write_percent)) begin
        write <= 1'b1;
        write_word <= next_word;
        next_word <= next_word * 32'd1103515245 + 32'd12345;
      end
      if (!fill_only && head_valid && ($urandom_range(99) < pop_percent)) begin
        head_pop <= 1'b1;
      end
    end
  end

  // Check every edge against the model
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      checks++;
      if (level !== 12'(model.size())) begin
        fail($sformatf("level %0d, model holds %0d", level, model.size()));
      end
      if (free_words !== 12'(BUFFER_DEPTH - model.size())) begin
        fail($sformatf("free_words %0d with %0d words held", free_words, model.size()));
      end
      if (throttle !== expected_throttle) begin
        fail($sformatf("throttle %b, expected %b at level %0d", throttle, expected_throttle, level));
      end
      if (head_valid === 1'b1 && model.size() == 0) begin
        fail("head_valid with an empty buffer");
      end
      if (head_valid === 1'b1 && model.size() != 0 && head_word !== model[0]) begin
        fail($sformatf("head_word %h, expected %h", head_word, model[0]));
      end

      // Throttle follows the level register
      if (level > 12'(throttle_high)) begin
        throttle_changes += int'(!expected_throttle);
        expected_throttle = 1'b1;
      end else if (level < 12'(throttle_low)) begin
        throttle_changes += int'(expected_throttle);
        expected_throttle = 1'b0;
      end

      if (head_pop && head_valid) begin
        void'(model.pop_front());
        words_read++;
      end
      if (write) begin
        model.push_back(write_word);
        words_written++;
      end
      if (model.size() > BUFFER_DEPTH) begin
        fail($sformatf("buffer overrun, %0d words held", model.size()));
      end
      if (model.size() > max_level) begin
        max_level = model.size();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    write_percent = 0;
    pop_percent = 0;
    wait_cycles(4);
    model.delete();
    expected_throttle = 1'b0;
    checks++;
    if ($isunknown({free_words, head_valid, throttle, level})) begin
      fail("control outputs unknown in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic drain_all(input int percent);
    write_percent = 0;
    pop_percent = percent;
    fill_only = 1'b0;
    while (model.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  // A word written into an empty buffer is at the head after the write edge
  task automatic check_bypass();
    logic [31:0] word;
    $display("bypass latency");
    write_percent = 0;
    pop_percent = 0;
    wait_cycles(4);
    manual = 1'b1;
    for (int trial = 0; trial < 20; trial++) begin
      @(negedge clk);
      if (head_valid !== 1'b0) begin
        fail("head_valid before the bypass write");
      end
      word = $urandom;
      write <= 1'b1;
      write_word <= word;
      @(negedge clk);
      write <= 1'b0;
      checks++;
      if (head_valid !== 1'b1 || head_word !== word) begin
        fail($sformatf("bypass: head_valid %b head_word %h one cycle after writing %h", head_valid, head_word, word));
      end
      head_pop <= 1'b1;
      @(negedge clk);
      head_pop <= 1'b0;
    end
    manual = 1'b0;
  endtask

  // Fill to the last word with a writer that keeps to free_words, then drain
  task automatic check_fill_and_drain();
    int cycles;
    $display("fill to %0d words and drain", BUFFER_DEPTH);
    fill_only = 1'b1;
    write_percent = 70;
    cycles = 0;
    while (free_words != '0 && cycles < 10000) begin
      @(posedge clk);
      cycles++;
    end
    write_percent = 100;
    wait_cycles(20);
    checks++;
    if (level !== 12'(BUFFER_DEPTH) || free_words !== '0) begin
      fail($sformatf("full buffer shows level %0d free_words %0d", level, free_words));
    end
    if (throttle !== 1'b1) begin
      fail("throttle low with a full buffer");
    end
    $display("  full at %0d words, writer held off for 20 cycles", level);
    drain_all(60);
    $display("  drained, %0d words read", words_read);
  endtask

  // Pop every cycle from a filled buffer: the head must never run dry
  task automatic check_throughput();
    int stalls;
    $display("sustained one word per cycle");
    fill_only = 1'b1;
    write_percent = 100;
    wait_cycles(64);
    pop_percent = 100;
    fill_only = 1'b0;
    stalls = 0;
    repeat (600) begin
      @(negedge clk);
      checks++;
      if (head_valid !== 1'b1) begin
        stalls++;
      end
    end
    write_percent = 0;
    repeat (40) begin
      @(negedge clk);
      if (head_valid !== 1'b1) begin
        stalls++;
      end
    end
    if (stalls != 0) begin
      fail($sformatf("head ran dry %0d times while the buffer held words", stalls));
    end
    drain_all(100);
  endtask

  // Random pushes and pops at several rates, the second one running into a full buffer
  task automatic check_random();
    int rates [4][3] = '{'{50, 50, 3000}, '{90, 40, 5000}, '{40, 90, 3000}, '{100, 95, 3000}};
    $display("random push and pop");
    fill_only = 1'b0;
    max_level = 0;
    foreach (rates[i]) begin
      write_percent = rates[i][0];
      pop_percent = rates[i][1];
      wait_cycles(rates[i][2]);
      $display("  write %0d%% pop %0d%%: level %0d, largest so far %0d", rates[i][0], rates[i][1], level, max_level);
    end
    if (max_level != BUFFER_DEPTH) begin
      fail($sformatf("random traffic never filled the buffer, largest level %0d", max_level));
    end
    drain_all(80);
  endtask

  // Walk the level up and down through both thresholds
  task automatic check_throttle();
    int targets [6] = '{400, 200, 350, 60, 200, 400};
    int changes_before;
    $display("throttle hysteresis");
    changes_before = throttle_changes;
    @(negedge clk);
    throttle_high = 11'd300;
    throttle_low = 11'd120;
    wait_cycles(2);
    // Cross each threshold, and turn back between them in both states
    fill_only = 1'b0;
    foreach (targets[i]) begin
      if (level < 12'(targets[i])) begin
        write_percent = 60;
        pop_percent = 20;
        while (level < 12'(targets[i])) begin
          @(posedge clk);
        end
      end else begin
        write_percent = 20;
        pop_percent = 60;
        while (level > 12'(targets[i])) begin
          @(posedge clk);
        end
      end
      $display("  level %0d, throttle %b", level, throttle);
    end
    drain_all(100);
    $display("  throttle changed %0d times", throttle_changes - changes_before);
    if (throttle_changes - changes_before != 4) begin
      fail($sformatf("throttle changed %0d times, expected 4", throttle_changes - changes_before));
    end
    @(negedge clk);
    throttle_high = 11'd1536;
    throttle_low = 11'd1024;
  endtask

  // BIST reads through both ports of each bank see what the write side put there. After a
  // reset the first QUEUED words of a fill stay in the output queue and the rest go to the
  // banks from address 0.
  task automatic check_bist();
    localparam int QUEUED = 4;
    logic [31:0] stored [BUFFER_DEPTH];
    int address;
    int other;
    $display("BIST paths of the four banks");
    apply_reset();
    fill_only = 1'b1;
    write_percent = 100;
    while (free_words != '0) begin
      @(posedge clk);
    end
    write_percent = 0;
    wait_cycles(4);
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      stored[index] = model[index];
    end
    for (int trial = 0; trial < 64; trial++) begin
      address = $urandom_range(511 - QUEUED);
      other = $urandom_range(511 - QUEUED);
      @(negedge clk);
      bist = '0;
      bist.enable = 1'b1;
      bist.a_men = 1'b1;
      bist.a_ren = 1'b1;
      bist.a_addr = 9'(address);
      bist.b_men = 1'b1;
      bist.b_ren = 1'b1;
      bist.b_addr = 9'(other);
      @(negedge clk);
      bist.a_men = 1'b0;
      bist.a_ren = 1'b0;
      bist.b_men = 1'b0;
      bist.b_ren = 1'b0;
      @(negedge clk);
      for (int bank = 0; bank < 4; bank++) begin
        checks++;
        if (bist_a_data[bank] !== stored[bank * 512 + address + QUEUED]) begin
          fail($sformatf("bank %0d port A address %0d: %h, expected %h", bank, address,
                         bist_a_data[bank], stored[bank * 512 + address + QUEUED]));
        end
        if (bist_b_data[bank] !== stored[bank * 512 + other + QUEUED]) begin
          fail($sformatf("bank %0d port B address %0d: %h, expected %h", bank, other,
                         bist_b_data[bank], stored[bank * 512 + other + QUEUED]));
        end
      end
    end
    bist = '0;
    fill_only = 1'b0;
    drain_all(100);
  endtask

  initial begin
    $display("packet buffer test");
    apply_reset();
    check_bypass();
    check_fill_and_drain();
    check_throughput();
    check_random();
    check_throttle();
    check_bist();
    $display("%0d words written, %0d read, %0d checks", words_written, words_read, checks);
    if (words_written != words_read) begin
      fail("words left in the buffer");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
      $fatal(1, "packet buffer test failed");
    end
    $finish;
  end

endmodule

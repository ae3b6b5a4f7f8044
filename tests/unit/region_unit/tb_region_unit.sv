// Region unit testbench

`timescale 1ns/1ps

module tb_region_unit;

  import rdo_pkg::*;
  import region_model_pkg::*;

  parameter int DEPTH = 16;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n;

  initial rst_n = 1'b0;

  always #3.846 clk = ~clk;

  // Unit under test
  logic [15:0] port_addr = '0;
  logic port_valid = 1'b0;
  logic port_frame_end = 1'b0;
  logic port_ready;
  logic enable = 1'b1;
  logic throttle = 1'b0;
  logic [7:0] open_frame = '0;
  logic head_valid;
  logic [31:0] head_word;
  logic head_pop = 1'b0;
  bist_request_t bist = '0;
  logic [31:0] bist_a_data;
  logic [31:0] bist_b_data;

  region_unit #(
    .DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_addr(port_addr),
    .port_valid(port_valid),
    .port_frame_end(port_frame_end),
    .port_ready(port_ready),
    .enable(enable),
    .throttle(throttle),
    .open_frame(open_frame),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .bist(bist),
    .bist_a_data(bist_a_data),
    .bist_b_data(bist_b_data)
  );

  region_model model;

  // Bench state
  int errors = 0;
  longint cycle = 0;
  int pop_percent = 100;
  bit pop_enabled = 1'b1;
  bit open_frame_follows = 1'b1;
  bit expect_ready = 1'b0;
  bit random_throttle = 1'b0;
  bit random_enable = 1'b0;
  int end_words_taken = 0;
  int ends_accepted = 0;
  int refused = 0;
  int holds = 0;
  int last_latency = -1;
  int max_latency = 0;
  int max_level = 0;
  int gaps_after_first = 0;
  longint end_accept_cycles[$];
  longint accept_cycles[$];
  bit [31:0] taken[$];
  bit throttle_sampled = 1'b0;
  bit ready_sampled = 1'b0;
  bit head_fresh = 1'b1;

  // Frame builder view of the heads: stale words are discarded, an end word of the open frame closes it
  bit builder_view = 1'b0;
  bit close_pending = 1'b0;
  int stale_taken = 0;
  int current_taken = 0;
  int refused_ends = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit [31:0] cluster(bit [15:0] base, bit [6:0] hitmap, bit [7:0] tag);
    return {1'b0, base, hitmap, tag};
  endfunction

  // Monitor: every clock edge, the values that the unit samples
  always @(posedge clk) begin
    bit accepted;
    if (rst_n) begin
      if ($isunknown({port_ready, head_valid})) begin
        fail("port_ready or head_valid unknown");
      end
      if (head_valid && head_fresh && head_word[31] && end_accept_cycles.size() > 0) begin
        last_latency = int'(cycle - 1 - end_accept_cycles.pop_front());
        if (last_latency > max_latency) begin
          max_latency = last_latency;
        end
      end
      if (head_valid && head_pop && builder_view) begin
        if (tag_distance(head_word[7:0], open_frame) > 0) begin
          fail($sformatf("word %08h ahead of open frame %0d, the arbiter would hold it", head_word, open_frame));
        end else if (tag_distance(head_word[7:0], open_frame) < 0) begin
          stale_taken++;
        end else begin
          current_taken++;
          close_pending = head_word[31];
        end
      end
      if (head_valid && head_pop) begin
        model.popped(head_word);
        taken.push_back(head_word);
        if (head_word[31]) begin
          end_words_taken++;
        end
      end
      head_fresh = !head_valid || head_pop;
      accepted = port_valid && port_ready;
      model.clock(accepted, port_frame_end, port_addr, enable);
      if (accepted) begin
        accept_cycles.push_back(cycle);
      end
      if (accepted && port_frame_end) begin
        ends_accepted++;
        end_accept_cycles.push_back(cycle);
      end
      if (port_valid && !port_ready) begin
        refused++;
        refused_ends += port_frame_end;
      end
      if (throttle_sampled && port_ready) begin
        fail("port_ready high in the cycle after throttle");
      end
      if (expect_ready && ready_sampled && port_ready != !throttle_sampled) begin
        fail("port_ready low without throttle");
      end
      if (dut.hold) begin
        holds++;
      end
      if (dut.level > max_level) begin
        max_level = dut.level;
      end
      throttle_sampled = throttle;
      ready_sampled = 1'b1;
    end else begin
      if (port_ready !== 1'b0 || head_valid !== 1'b0) begin
        fail("port_ready or head_valid not low in reset");
      end
      ready_sampled = 1'b0;
      head_fresh = 1'b1;
    end
    cycle++;
  end

  // Head consumer and frame builder stand-in, driven between edges
  always @(negedge clk) begin
    head_pop = pop_enabled && head_valid && ($urandom_range(0, 99) < pop_percent);
    if (open_frame_follows) begin
      open_frame = 8'(end_words_taken);
    end else if (close_pending) begin
      open_frame = open_frame + 8'd1;
      close_pending = 1'b0;
    end
  end

  // Random throttle and enable
  initial begin
    forever begin
      @(negedge clk);
      if (random_throttle && $urandom_range(0, 99) < 4) begin
        throttle = 1'b1;
        repeat ($urandom_range(1, 6)) @(negedge clk);
        throttle = 1'b0;
      end
      if (random_enable && $urandom_range(0, 999) < 3) begin
        enable = !enable;
      end
    end
  end

  // Offer one transfer and wait until it is taken
  task automatic offer(bit frame_end, bit [15:0] addr);
    port_valid = 1'b1;
    port_frame_end = frame_end;
    port_addr = addr;
    while (!port_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    port_valid = 1'b0;
    port_frame_end = 1'b0;
  endtask

  // Offer a transfer for at most limit cycles, and withdraw it if refused
  task automatic offer_within(bit frame_end, bit [15:0] addr, int limit, output bit accepted);
    port_valid = 1'b1;
    port_frame_end = frame_end;
    port_addr = addr;
    for (int k = 0; k < limit && !port_ready; k++) begin
      @(negedge clk);
    end
    accepted = port_ready;
    @(negedge clk);
    port_valid = 1'b0;
    port_frame_end = 1'b0;
  endtask

  task automatic hit(bit [15:0] addr);
    offer(1'b0, addr);
  endtask

  task automatic frame_end();
    offer(1'b1, $urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    port_valid = 1'b0;
    throttle = 1'b0;
    enable = 1'b1;
    idle(3);
    model.reset();
    model.loose_drops = 1'b0;
    taken.delete();
    end_accept_cycles.delete();
    accept_cycles.delete();
    end_words_taken = 0;
    ends_accepted = 0;
    refused = 0;
    holds = 0;
    max_latency = 0;
    max_level = 0;
    pop_enabled = 1'b1;
    pop_percent = 100;
    open_frame_follows = 1'b1;
    expect_ready = 1'b0;
    builder_view = 1'b0;
    close_pending = 1'b0;
    stale_taken = 0;
    current_taken = 0;
    refused_ends = 0;
    rst_n = 1'b1;
    idle(2);
  endtask

  // Take every word and check that nothing is left over
  task automatic drain(string name);
    int quiet;
    int waited;
    pop_enabled = 1'b1;
    pop_percent = 100;
    quiet = 0;
    waited = 0;
    while (quiet < 8 && waited < 20000) begin
      @(negedge clk);
      quiet = (head_valid || model.pending() != 0) ? 0 : quiet + 1;
      waited++;
    end
    if (model.pending() != 0) begin
      fail($sformatf("%s: %0d expected words never came", name, model.pending()));
    end
    if (dut.owed != 0) begin
      fail($sformatf("%s: %0d region-end words still owed", name, dut.owed));
    end
  endtask

  // Random hits and frame ends
  task automatic random_traffic(int transfers, int frame_min, int frame_max, int gap_percent);
    bit [15:0] cursor;
    int left;
    int choice;
    cursor = $urandom;
    left = $urandom_range(frame_min, frame_max);
    repeat (transfers) begin
      if (left == 0) begin
        frame_end();
        left = $urandom_range(frame_min, frame_max);
        cursor = $urandom;
      end else begin
        choice = $urandom_range(0, 99);
        if (choice < 55) begin
          cursor = cursor + 16'($urandom_range(0, 9));
        end else if (choice < 70) begin
          cursor = cursor + 16'($urandom_range(8, 40));
        end else if (choice < 80) begin
          cursor = cursor - 16'($urandom_range(1, 9));
        end else if (choice < 88) begin
          cursor = $urandom;
        end else if (choice < 92) begin
          cursor = 16'($urandom_range(0, 12)) - 16'd6;
        end
        hit(cursor);
        left--;
      end
      if ($urandom_range(0, 99) < gap_percent) begin
        idle($urandom_range(1, 3));
      end
    end
  endtask

  // Clustering rules by hand, without the model
  task automatic test_rules();
    $display("rules: duplicates, forwarding and address edges");
    reset_unit();
    hit(16'h0100);
    hit(16'h0101);
    hit(16'h0103);
    hit(16'h0100);
    hit(16'h0103);
    hit(16'h0108);
    hit(16'h0107);
    hit(16'h0400);
    hit(16'h0400);
    frame_end();
    hit(16'hFFFE);
    hit(16'h0001);
    hit(16'hFFF9);
    hit(16'hFFFF);
    hit(16'h0000);
    hit(16'h0007);
    frame_end();
    drain("rules");
    if (taken.size() != 9) begin
      fail($sformatf("rules: %0d words, expected 9", taken.size()));
    end else begin
      if (taken[0] != cluster(16'h0100, 7'b1000101, 0)) fail($sformatf("rules: word 0 is %08h", taken[0]));
      if (taken[1] != cluster(16'h0108, 7'b0000000, 0)) fail($sformatf("rules: word 1 is %08h", taken[1]));
      if (taken[2] != cluster(16'h0400, 7'b0000000, 0)) fail($sformatf("rules: word 2 is %08h", taken[2]));
      if (taken[3] != region_end_word(0, 0, 0, 3, 0, 3, 0)) fail($sformatf("rules: word 3 is %08h", taken[3]));
      if (taken[4] != cluster(16'hFFFE, 7'b0000001, 1)) fail($sformatf("rules: word 4 is %08h", taken[4]));
      if (taken[5] != cluster(16'h0001, 7'b0100000, 1)) fail($sformatf("rules: word 5 is %08h", taken[5]));
      if (taken[6] != cluster(16'hFFF9, 7'b0000000, 1)) fail($sformatf("rules: word 6 is %08h", taken[6]));
      if (taken[7] != cluster(16'h0000, 7'b0000000, 1)) fail($sformatf("rules: word 7 is %08h", taken[7]));
      if (taken[8] != region_end_word(0, 0, 0, 0, 0, 4, 1)) fail($sformatf("rules: word 8 is %08h", taken[8]));
    end
    $display("rules: %0d words checked", model.checked_words);
  endtask

  // Review finding DR-1: the entry that the update stage closes is taken out of the match vector
  task automatic test_reuse();
    int first;
    bit seen_new;
    $display("reuse: DR-1 with a full window of %0d", DEPTH);
    reset_unit();
    hit(16'h0200);
    for (int k = 1; k < DEPTH; k++) begin
      hit(16'h1000 + 16'(16 * k));
    end
    first = accept_cycles.size();
    hit(16'h0900);
    hit(16'h0203);
    if (accept_cycles[first + 1] != accept_cycles[first] + 1) begin
      fail("reuse: 0x0900 and 0x0203 were not taken in consecutive cycles");
    end
    frame_end();
    drain("reuse full");
    if (taken.size() < 2 || taken[0] != cluster(16'h0200, 0, 0) || taken[1] != cluster(16'h1010, 0, 0)) begin
      fail("reuse: 0x0200 and 0x1010 were not closed first with empty hitmaps");
    end
    seen_new = 1'b0;
    foreach (taken[i]) begin
      if (!taken[i][31] && taken[i][30:15] == 16'h0900 && taken[i][14:8] != 0) begin
        fail($sformatf("reuse: invented hit in %08h", taken[i]));
      end
      if (taken[i] == cluster(16'h0203, 0, 0)) begin
        seen_new = 1'b1;
      end
    end
    if (!seen_new) begin
      fail("reuse: 0x0203 did not open a cluster of its own");
    end

    $display("reuse: the same with one free entry, so 0x0203 merges");
    reset_unit();
    hit(16'h0200);
    for (int k = 1; k < DEPTH - 1; k++) begin
      hit(16'h1000 + 16'(16 * k));
    end
    hit(16'h0900);
    hit(16'h0203);
    frame_end();
    drain("reuse merge");
    if (taken.size() < 1 || taken[0] != cluster(16'h0200, 7'b0000100, 0)) begin
      fail("reuse: 0x0203 did not merge into 0x0200");
    end

    $display("reuse: forwarding into an entry that evicts");
    reset_unit();
    for (int k = 0; k < DEPTH; k++) begin
      hit(16'h2000 + 16'(16 * k));
    end
    hit(16'h0900);
    hit(16'h0900);
    hit(16'h0905);
    hit(16'h0A00);
    hit(16'h0A07);
    frame_end();
    drain("reuse forwarding");
    $display("reuse: %0d words checked", model.checked_words);
  endtask

  // Saturating counts of the region-end word
  task automatic test_saturation();
    bit [31:0] ends[$];
    $display("saturation: duplicates, clusters and dropped hits");
    reset_unit();
    repeat (20) hit(16'h0100);
    frame_end();
    for (int k = 0; k < 300; k++) begin
      hit(16'(16 * k));
    end
    frame_end();
    drain("saturation");
    pop_enabled = 1'b0;
    for (int k = 0; k < 600; k++) begin
      hit(16'(16 * k));
    end
    frame_end();
    idle(20);
    drain("saturation");
    foreach (taken[i]) begin
      if (taken[i][31]) begin
        ends.push_back(taken[i]);
      end
    end
    if (ends.size() != 3) begin
      fail($sformatf("saturation: %0d region-end words, expected 3", ends.size()));
    end else begin
      if (ends[0] != region_end_word(0, 0, 0, 15, 0, 1, 0)) fail($sformatf("saturation: duplicates end with %08h", ends[0]));
      if (ends[1] != region_end_word(0, 0, 0, 0, 0, 255, 1)) fail($sformatf("saturation: clusters end with %08h", ends[1]));
      if (ends[2] != region_end_word(0, 0, 1, 0, 255, 255, 2)) fail($sformatf("saturation: drops end with %08h", ends[2]));
    end
    $display("saturation: %0d words checked", model.checked_words);
  endtask

  // Latency of the region-end word from its frame-end transfer
  task automatic test_latency();
    int first;
    int gaps;
    $display("latency: empty and full window");
    reset_unit();
    idle(4);
    frame_end();
    drain("latency empty");
    $display("latency: empty window, region-end word at the head %0d edges after the transfer", last_latency);
    if (last_latency > 4) begin
      fail($sformatf("latency: %0d edges with an empty window, budget 4", last_latency));
    end
    for (int k = 0; k < DEPTH; k++) begin
      hit(16'h3000 + 16'(16 * k));
    end
    first = taken.size();
    frame_end();
    drain("latency full");
    $display("latency: full window of %0d, region-end word at the head %0d edges after the transfer", DEPTH, last_latency);
    if (last_latency > DEPTH + 4) begin
      fail($sformatf("latency: %0d edges with a full window, budget %0d", last_latency, DEPTH + 4));
    end
    if (taken.size() != first + DEPTH + 1) begin
      fail($sformatf("latency: %0d words after the frame end, expected %0d", taken.size() - first, DEPTH + 1));
    end
  endtask

  // Frame ends with full windows at one hit per cycle (review finding DR-2)
  task automatic test_rate();
    int frames;
    int start_refused;
    int transfers;
    int length;
    bit [15:0] cursor;
    $display("rate: full windows across frame ends at one transfer per cycle");
    reset_unit();
    frames = 0;
    transfers = 0;
    start_refused = refused;
    for (int f = 0; f < 16; f++) begin
      length = $urandom_range(DEPTH + 2, 3 * DEPTH);
      cursor = 16'($urandom);
      for (int k = 0; k < length; k++) begin
        cursor = cursor + ((f % 2 == 0) ? 16'd16 : 16'($urandom_range(1, 12)));
        hit(cursor);
      end
      frame_end();
      frames++;
      transfers += length + 1;
    end
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < f % 3; k++) begin
        hit(16'($urandom));
      end
      frame_end();
      frames++;
      transfers += f % 3 + 1;
    end
    $display("rate: %0d transfers, %0d frame ends, %0d cycles without intake", transfers, frames, refused - start_refused);
    if (refused - start_refused > frames) begin
      fail("rate: more than one lost intake cycle per frame end");
    end
    drain("rate");
  endtask

  // FIFO full while the head is held off
  task automatic test_drops();
    int gaps;
    bit [31:0] end_a;
    bit [31:0] end_b;
    int ends_seen;
    $display("drops: fill the FIFO with the head held off");
    reset_unit();
    pop_enabled = 1'b0;
    for (int k = 0; k < 200; k++) begin
      hit(16'(16 * k));
    end
    frame_end();
    for (int k = 0; k < 100; k++) begin
      hit(16'h8000 + 16'(16 * k));
    end
    for (int k = 0; k < 50 && !port_ready; k++) begin
      @(negedge clk);
    end
    if (!port_ready) begin
      fail("drops: frame end refused although a word is kept for its region-end word");
      return;
    end
    frame_end();
    port_valid = 1'b1;
    port_frame_end = 1'b0;
    port_addr = 16'hC000;
    idle(8);
    for (int k = 0; k < 64; k++) begin
      if (port_ready) begin
        fail("drops: ready high with a full FIFO");
      end
      @(negedge clk);
    end
    if (dut.level != 256) begin
      fail($sformatf("drops: FIFO holds %0d words, expected 256", dut.level));
    end
    pop_enabled = 1'b1;
    gaps = 0;
    fork
      begin
        while (!port_ready) @(negedge clk);
        @(negedge clk);
        port_valid = 1'b0;
      end
      begin
        while (taken.size() < 200) begin
          @(negedge clk);
          if (!head_valid) begin
            gaps++;
          end
        end
      end
    join
    $display("drops: %0d cycles with an empty head while the SRAM was read out", gaps);
    if (gaps != 0) begin
      fail("drops: the FIFO did not deliver one word per cycle");
    end
    frame_end();
    drain("drops");
    ends_seen = 0;
    foreach (taken[i]) begin
      if (taken[i][31]) begin
        if (ends_seen == 0) end_a = taken[i];
        if (ends_seen == 1) end_b = taken[i];
        ends_seen++;
      end
    end
    $display("drops: section A %08h, section B %08h, %0d clusters dropped", end_a, end_b, model.dropped_clusters);
    if (end_a != region_end_word(0, 0, 0, 0, 0, 200, 0)) begin
      fail("drops: section A is not 200 clusters without drops");
    end
    if (end_b != region_end_word(0, 0, 1, 0, 46, 54, 1)) begin
      fail("drops: section B is not 54 clusters written and 46 hits dropped");
    end
  endtask

  // A full window behind an end marker that has no room. The FIFO is filled so that the
  // first frame's clusters take it to one free word, its end word fills it, and the end
  // marker of the empty frame behind waits under a full window.
  task automatic test_hold();
    int ends;
    $display("hold: end marker waiting under a full window");
    reset_unit();
    pop_enabled = 1'b0;
    model.loose_drops = 1'b1;
    for (int k = 0; k < 254 - DEPTH; k++) begin
      hit(16'(16 * k));
    end
    frame_end();
    for (int k = 0; k < DEPTH; k++) begin
      hit(16'h2000 + 16'(16 * k));
    end
    frame_end();
    frame_end();
    fork
      begin
        for (int k = 0; k < 2 * DEPTH; k++) begin
          hit(16'h4000 + 16'(16 * k));
        end
        frame_end();
      end
      begin
        idle(300);
        pop_enabled = 1'b1;
      end
    join
    drain("hold");
    $display("hold: update stage held for %0d cycles, %0d clusters dropped", holds, model.dropped_clusters);
    if (holds == 0) begin
      fail("hold: the update stage was never held");
    end
    ends = 0;
    foreach (taken[i]) begin
      if (taken[i][31]) begin
        if (ends == 1 && taken[i] != region_end_word(0, 0, 0, 0, 0, DEPTH, 1)) begin
          fail($sformatf("hold: second section ends with %08h", taken[i]));
        end
        if (ends == 2 && taken[i] != region_end_word(0, 0, 0, 0, 0, 0, 2)) begin
          fail($sformatf("hold: empty section ends with %08h", taken[i]));
        end
        ends++;
      end
    end
  endtask

  // Region enable cleared and set in mid-frame
  task automatic test_enable();
    bit [1:0] flags[$];
    bit [1:0] expected_flags[7];
    int ends;
    $display("enable: clear and set in mid-frame");
    reset_unit();
    hit(16'h0100);
    hit(16'h0101);
    hit(16'h0200);
    enable = 1'b0;
    idle(2);
    hit(16'h0102);
    hit(16'h0300);
    frame_end();
    hit(16'h0500);
    hit(16'h0500);
    frame_end();
    hit(16'h0600);
    enable = 1'b1;
    idle(2);
    hit(16'h0700);
    hit(16'h0700);
    frame_end();
    hit(16'h0800);
    hit(16'h0800);
    frame_end();
    hit(16'h0900);
    frame_end();
    hit(16'h0A00);
    enable = 1'b0;
    @(negedge clk);
    enable = 1'b1;
    hit(16'h0A01);
    frame_end();
    hit(16'h0B00);
    frame_end();
    drain("enable");
    expected_flags = '{2'b01, 2'b01, 2'b01, 2'b10, 2'b00, 2'b01, 2'b10};
    ends = 0;
    foreach (taken[i]) begin
      if (taken[i][31]) begin
        if (ends < 7 && taken[i][30:29] != expected_flags[ends]) begin
          fail($sformatf("enable: section %0d has resync %0d disabled %0d", ends, taken[i][30], taken[i][29]));
        end
        ends++;
      end
    end
    if (ends != 7) begin
      fail($sformatf("enable: %0d region-end words, expected 7", ends));
    end
    $display("enable: %0d words checked", model.checked_words);
  endtask

  // Throttle pulses during traffic
  task automatic test_throttle();
    $display("throttle: pulses during traffic");
    reset_unit();
    expect_ready = 1'b1;
    random_throttle = 1'b1;
    random_traffic(600, 0, 3 * DEPTH, 0);
    random_throttle = 1'b0;
    expect_ready = 1'b0;
    drain("throttle");
    $display("throttle: %0d words checked, %0d cycles without intake", model.checked_words, refused);
  endtask

  // Frame tags may lead the open frame by at most 119
  task automatic test_tag_lead();
    int plateau;
    $display("tag lead: frame ends against a fixed open frame");
    reset_unit();
    open_frame_follows = 1'b0;
    open_frame = 8'd0;
    fork
      begin
        repeat (400) frame_end();
      end
      begin
        while (port_ready || ends_accepted < 100) @(negedge clk);
        idle(40);
        plateau = ends_accepted;
        $display("tag lead: %0d frame ends taken with frame 0 open", plateau);
        if (plateau != TAG_LEAD_LIMIT - 1) begin
          fail($sformatf("tag lead: %0d frame ends taken, expected %0d", plateau, TAG_LEAD_LIMIT - 1));
        end
        open_frame = 8'd1;
        idle(40);
        if (ends_accepted != plateau + 1) begin
          fail($sformatf("tag lead: %0d frame ends after opening frame 1, expected %0d", ends_accepted, plateau + 1));
        end
        open_frame_follows = 1'b1;
      end
    join
    drain("tag lead");
    $display("tag lead: %0d region-end words checked, tags wrapped", end_words_taken);
  endtask

  // A disabled region whose port stays silent while the open frame runs on. At 64 frames behind it
  // takes the open frame's number, its old words leave as stale, and after the enable its frames close.
  task automatic test_fall_behind(int frames);
    bit [31:0] ends[$];
    int first_end;
    int count;
    bit [7:0] last_open;
    bit accepted;
    $display("fall behind: region disabled and silent for %0d frames", frames);
    reset_unit();
    open_frame_follows = 1'b0;
    open_frame = 8'd0;
    pop_enabled = 1'b0;

    // Frames 0 and 1 wait in the FIFO, frame 2 keeps open clusters in the window
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < 5; k++) begin
        hit(16'h0400 * f + 16'(16 * k));
      end
      frame_end();
    end
    for (int k = 0; k < 4; k++) begin
      hit(16'h2000 + 16'(16 * k));
    end
    enable = 1'b0;
    idle(4);

    // The frame builder closes frame after frame without the region
    builder_view = 1'b1;
    for (int f = 1; f <= frames; f++) begin
      open_frame = 8'(f);
      if (f == 3) begin
        pop_enabled = 1'b1;
      end
      idle(1);
      model.follow(open_frame, enable);
      idle(30);
    end
    count = model.frame;
    $display("fall behind: open frame %0d, region frame count %0d, %0d stale words taken", frames % 256, count,
             stale_taken);
    if (current_taken != 0) begin
      fail($sformatf("fall behind: %0d words of the open frame taken while the region was silent", current_taken));
    end
    if (stale_taken != 16) begin
      fail($sformatf("fall behind: %0d stale words taken, expected 16, 12 from the FIFO and 4 from the window", stale_taken));
    end
    if (dut.port_frame != 8'(count)) begin
      fail($sformatf("fall behind: unit at frame %0d, expected %0d", dut.port_frame, count));
    end

    // Enable, then frames in step: the first section is disabled, the next resynchronized
    enable = 1'b1;
    idle(4);
    first_end = taken.size();
    for (int f = 0; f < 12; f++) begin
      offer_within(1'b0, 16'h3000 + 16'(64 * f), 200, accepted);
      if (accepted) begin
        offer_within(1'b0, 16'h3001 + 16'(64 * f), 200, accepted);
      end
      if (accepted) begin
        offer_within(1'b1, 16'h0000, 200, accepted);
      end
      if (!accepted) begin
        fail($sformatf("fall behind: a transfer of frame %0d after the enable refused for 200 cycles", f));
        break;
      end
      idle(8);
    end
    drain("fall behind");
    for (int i = first_end; i < taken.size(); i++) begin
      if (taken[i][31]) begin
        ends.push_back(taken[i]);
      end
    end
    $display("fall behind: %0d region-end words after the enable, tags %0d to %0d, open frame %0d",
             ends.size(), ends.size() > 0 ? ends[0][7:0] : 0, ends.size() > 0 ? ends[ends.size() - 1][7:0] : 0, open_frame);
    if (ends.size() != 12) begin
      fail($sformatf("fall behind: %0d region-end words, expected 12", ends.size()));
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (ends[i][7:0] != 8'(count + i)) begin
          fail($sformatf("fall behind: region-end word %0d has tag %0d, expected %0d", i, ends[i][7:0], 8'(count + i)));
        end
      end
      if (!ends[0][29] || ends[0][30]) begin
        fail($sformatf("fall behind: first section after the enable ends with %08h, expected disabled", ends[0]));
      end
      if (!ends[1][30] || ends[1][29]) begin
        fail($sformatf("fall behind: second section ends with %08h, expected resynchronized", ends[1]));
      end
    end
    if (refused_ends != 0) begin
      fail($sformatf("fall behind: frame ends refused in %0d cycles", refused_ends));
    end
    last_open = count + 12;
    if (open_frame != last_open) begin
      fail($sformatf("fall behind: open frame %0d after the region's frames, expected %0d", open_frame, last_open));
    end
  endtask

  // Random traffic with random head pops, throttle and enables
  task automatic test_random(int transfers);
    int percent;
    $display("random: %0d transfers", transfers);
    reset_unit();
    percent = $urandom_range(70, 100);
    pop_percent = percent;
    random_throttle = 1'b1;
    random_enable = 1'b1;
    random_traffic(transfers, 0, 4 * DEPTH, 30);
    random_throttle = 1'b0;
    random_enable = 1'b0;
    enable = 1'b1;
    frame_end();
    drain("random");
    $display("random: %0d words checked at %0d%% pops, FIFO level at most %0d", model.checked_words, percent, max_level);
  endtask

  // Head taken in bursts, so that words pass the bypass, the SRAM and the reads in flight
  task automatic test_fifo_paths(int transfers);
    bit running;
    int pattern[3] = '{0, 35, 100};
    $display("FIFO paths: %0d transfers with the head taken in bursts", transfers);
    reset_unit();
    running = 1'b1;
    fork
      begin
        random_traffic(transfers, 0, 2 * DEPTH, 25);
        frame_end();
        running = 1'b0;
      end
      begin
        while (running) begin
          pop_percent = dut.level > 200 ? 100 : pattern[$urandom_range(0, 2)];
          idle($urandom_range(2, 30));
        end
      end
    join
    drain("FIFO paths");
    $display("FIFO paths: %0d words checked, FIFO level at most %0d", model.checked_words, max_level);
  endtask

  // Heavy back-pressure with drops
  task automatic test_backpressure(int transfers);
    $display("back-pressure: %0d transfers with the head taken rarely", transfers);
    reset_unit();
    model.loose_drops = 1'b1;
    pop_percent = 20;
    random_traffic(transfers, DEPTH, 6 * DEPTH, 0);
    frame_end();
    drain("back-pressure");
    $display("back-pressure: %0d words checked, %0d clusters dropped, %0d cycles without intake",
      model.checked_words, model.dropped_clusters, refused);
    if (model.dropped_clusters == 0) begin
      fail("back-pressure: no cluster was dropped");
    end
  endtask

  // Core reset in mid-traffic, with a transfer waiting as it ends
  task automatic test_reset();
    longint released;
    $display("reset: in mid-traffic");
    reset_unit();
    pop_percent = 80;
    fork
      random_traffic(400, 0, 3 * DEPTH, 10);
      begin
        idle($urandom_range(100, 300));
        rst_n = 1'b0;
        idle(3);
        model.reset();
        end_accept_cycles.delete();
        end_words_taken = 0;
        rst_n = 1'b1;
        released = cycle;
        while (!port_ready) @(negedge clk);
        $display("reset: ready %0d edges after release", cycle - released);
        if (cycle - released > 2) begin
          fail("reset: ready late after release");
        end
      end
    join
    frame_end();
    drain("reset");
    $display("reset: %0d words checked after release", model.checked_words);
  endtask

  // Stop a run that hangs
  initial begin
    int limit;
    if (!$value$plusargs("transfers=%d", limit)) begin
      limit = 3000;
    end
    limit = 40 * limit + 100000;
    wait (cycle > limit);
    $fatal(1, "region unit bench: no progress after %0d cycles", limit);
  end

  initial begin
    int seed;
    int transfers;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("transfers=%d", transfers)) begin
      transfers = 3000;
    end
    void'($urandom(seed));
    model = new(DEPTH);
    $display("region unit bench, window depth %0d, seed %0d", DEPTH, seed);
    test_rules();
    test_reuse();
    test_saturation();
    test_latency();
    test_rate();
    test_drops();
    test_hold();
    test_enable();
    test_throttle();
    test_tag_lead();
    test_fall_behind(200);
    test_fall_behind(135);
    test_random(transfers);
    test_fifo_paths(transfers);
    test_backpressure(transfers);
    test_reset();
    errors += model.errors;
    if (errors != 0) begin
      $fatal(1, "region unit bench: %0d errors", errors);
    end
    $display("region unit bench: PASS");
    $finish;
  end

endmodule

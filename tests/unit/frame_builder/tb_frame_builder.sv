// Frame builder unit testbench

`timescale 1ns / 1ps

module tb_frame_builder;

  import rdo_pkg::*;

  localparam int STAGES [4] = '{2, 1, 1, 2};
  localparam int CAPACITY = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.846 clk = ~clk;

  // Stimulus, changed at the falling edge
  logic [3:0] timing_cmd = '0;
  logic [15:0] region_enable = '1;
  logic [3:0] hold = '0;
  logic drain = 1'b1;
  int drain_percent = 100;

  // Group models to stream pipes
  logic [3:0] source_valid;
  logic [3:0][33:0] source_word;
  logic [3:0] source_credit;

  // Stream pipes to the frame builder
  logic [3:0] group_valid;
  logic [3:0][33:0] group_word;
  logic [3:0] group_credit;
  logic [7:0] open_frame;

  // Decoded timing commands
  logic strobe;
  logic [23:0] strobe_orbit;
  logic orbit_reset;
  logic parity_error;
  logic [23:0] orbit;

  // Packet buffer model
  logic [11:0] buffer_free;
  logic throttle;
  logic buffer_write;
  logic [31:0] buffer_word;
  int level;

  // Status
  logic [15:0] frame_number;
  logic [15:0] strobe_count;
  logic orbit_suspect;
  logic stale_word;
  logic late_word;
  logic orbit_flagged;
  logic end_valid;
  logic [3:0] end_region;
  logic [7:0] end_clusters;
  logic [7:0] end_dropped;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Design under test
  timing_decoder u_timing_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .timing_cmd(timing_cmd),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .orbit(orbit)
  );

  for (genvar g = 0; g < 4; g++) begin : g_stream
    stream_pipe #(
      .STAGES(STAGES[g])
    ) u_stream (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(source_valid[g]),
      .in_word(source_word[g]),
      .out_valid(group_valid[g]),
      .out_word(group_word[g]),
      .credit_in(group_credit[g]),
      .credit_out(source_credit[g])
    );
  end

  frame_builder u_frame_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .group_valid(group_valid),
    .group_word(group_word),
    .group_credit(group_credit),
    .open_frame(open_frame),
    .region_enable(region_enable),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .buffer_free(buffer_free),
    .throttle(throttle),
    .buffer_write(buffer_write),
    .buffer_word(buffer_word),
    .frame_number(frame_number),
    .strobe_count(strobe_count),
    .orbit_suspect(orbit_suspect),
    .stale_word(stale_word),
    .late_word(late_word),
    .orbit_flagged(orbit_flagged),
    .end_valid(end_valid),
    .end_region(end_region),
    .end_clusters(end_clusters),
    .end_dropped(end_dropped)
  );

  // Group models: region queues, round robin, credits, tag hold-back

  logic [31:0] region_queue [16][$];
  logic [31:0] sent_words [4096][$];
  bit frame_sent [256];
  int total_sent;
  int credits [4];
  int pointer [4];
  logic [3:0][3:0][7:0] open_frame_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= '0;
      source_word <= '0;
      open_frame_delay <= '0;
      for (int g = 0; g < 4; g++) begin
        credits[g] = GROUP_BUFFER_DEPTH;
        pointer[g] = 0;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        int chosen;
        logic [7:0] seen_frame;
        seen_frame = open_frame_delay[g][STAGES[g]];
        chosen = -1;
        for (int k = 0; k < 4; k++) begin
          int r;
          r = 4 * g + (pointer[g] + k) % 4;
          if (chosen < 0 && region_queue[r].size() > 0) begin
            if (tag_distance(region_queue[r][0][7:0], seen_frame) <= 0) begin
              chosen = r;
            end
          end
        end
        if (chosen >= 0 && credits[g] > 0 && !hold[g]) begin
          logic [31:0] word;
          word = region_queue[chosen].pop_front();
          source_valid[g] <= 1'b1;
          source_word[g] <= {2'(chosen % 4), word};
          sent_words[chosen * 256 + word[7:0]].push_back(word);
          frame_sent[word[7:0]] = 1'b1;
          total_sent++;
          credits[g]--;
          pointer[g] = (chosen % 4 + 1) % 4;
        end else begin
          source_valid[g] <= 1'b0;
        end
        if (source_credit[g]) begin
          credits[g]++;
        end
        if (credits[g] > GROUP_BUFFER_DEPTH) begin
          fail($sformatf("group %0d holds %0d credits", g, credits[g]));
        end
      end
      // The arbiter sees open_frame through its pipeline and its pin register
      for (int g = 0; g < 4; g++) begin
        open_frame_delay[g][0] <= open_frame;
        for (int s = 1; s < 4; s++) begin
          open_frame_delay[g][s] <= open_frame_delay[g][s-1];
        end
      end
    end
  end

  // Packet buffer model: the free count is a register that counts a write at the edge that takes it

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level = 0;
      buffer_free <= 12'(CAPACITY);
      throttle <= 1'b0;
    end else begin
      int pops;
      pops = (drain && level > 0 && $urandom_range(99) < drain_percent) ? 1 : 0;
      if (buffer_write && level - pops >= CAPACITY) begin
        fail("packet buffer overflow");
      end
      level = level + (buffer_write ? 1 : 0) - pops;
      buffer_free <= 12'(CAPACITY - level);
      if (level > 1536) begin
        throttle <= 1'b1;
      end else if (level < 1024) begin
        throttle <= 1'b0;
      end
    end
  end

  // Check that the free words always cover the open frame's outstanding end words and trailers
  always @(negedge clk) begin
    if (rst_n) begin
      int reserve;
      case (check_state)
        EXPECT_ORBIT, IN_SECTIONS: reserve = 16 - $countones(sections_ended) + 2;
        EXPECT_COUNT: reserve = 1;
        default: reserve = 0;
      endcase
      if (CAPACITY - level < reserve) begin
        fail($sformatf("%0d words free, frame %0d still needs %0d", CAPACITY - level, expect_frame, reserve));
      end
    end
  end

  // Timing model, applied as many cycles late as the decoder and orbit table

  logic [3:0] command_history [$];
  logic [3:0] decoded_command;
  int model_orbit;
  int model_count;
  int model_table [8];
  int model_unexplained;

  task automatic model_reset();
    command_history.delete();
    decoded_command = '0;
    model_orbit = 0;
    model_count = 0;
    model_unexplained = 0;
    for (int i = 0; i < 8; i++) begin
      model_table[i] = 0;
    end
  endtask

  // Orbit that a command leaves, and that a strobe in it records
  function automatic int orbit_after(input logic [3:0] command);
    if (^command) begin
      return model_orbit;
    end else if (command[2]) begin
      return 0;
    end else if (command[1]) begin
      return (model_orbit + 1) % (1 << 24);
    end
    return model_orbit;
  endfunction

  // Parity errors count up the unexplained losses, an orbit reset clears them
  task automatic model_apply(input logic [3:0] command);
    if (^command) begin
      model_unexplained++;
    end else begin
      model_orbit = orbit_after(command);
      if (command[2]) begin
        model_unexplained = 0;
      end
      if (command[0]) begin
        model_table[model_count % 8] = model_orbit;
        model_count++;
      end
    end
  endtask

  // Frame checker

  typedef enum int {
    EXPECT_HEADER,
    EXPECT_ORBIT,
    IN_SECTIONS,
    EXPECT_COUNT
  } check_state_t;

  check_state_t check_state;
  int expect_frame;
  int frames_done;
  int frame_words;
  int section_words;
  logic [15:0] sections_ended;
  logic [15:0] expect_truncated;
  logic [15:0] disabled_at_open;
  logic [15:0] disabled_seen;
  int disabled_written;
  logic [23:0] expect_orbit;
  logic [31:0] emitted [16][$];
  logic [31:0] last_end_word [16];
  int emitted_group_words;
  int late_pulses;
  int stale_pulses;
  int missing_headers;
  int overwritten_headers;
  int suspect_headers;
  int flagged_pulses;
  int header_cycle [int];
  int trailer_cycle [int];
  int header_flags [int];
  int header_orbit [int];
  int trailer_flags [int];
  bit late_window;
  bit stale_window;
  bit parity_window;
  bit throttle_window;
  bit parity_previous;
  bit throttle_previous;

  function automatic logic [31:0] packet_of(input int region, input logic [31:0] word);
    return {word[31] ? KIND_REGION_END : KIND_CLUSTER, 4'(region), word[30:8], word[2:0]};
  endfunction

  function automatic logic [31:0] disabled_word(input int region, input int frame);
    return {KIND_REGION_END, 4'(region), 2'b01, 21'b0, 3'(frame)};
  endfunction

  task automatic checker_reset();
    check_state = EXPECT_HEADER;
    expect_frame = 0;
    frames_done = 0;
    emitted_group_words = 0;
    late_pulses = 0;
    stale_pulses = 0;
    missing_headers = 0;
    overwritten_headers = 0;
    suspect_headers = 0;
    flagged_pulses = 0;
    late_window = 0;
    stale_window = 0;
    parity_window = 0;
    throttle_window = 0;
    parity_previous = 0;
    throttle_previous = 0;
    header_cycle.delete();
    trailer_cycle.delete();
    header_flags.delete();
    header_orbit.delete();
    trailer_flags.delete();
    for (int r = 0; r < 16; r++) begin
      emitted[r].delete();
      region_queue[r].delete();
    end
    for (int k = 0; k < 4096; k++) begin
      sent_words[k].delete();
    end
    for (int t = 0; t < 256; t++) begin
      frame_sent[t] = 0;
    end
    total_sent = 0;
  endtask

  // Check one section when its region-end word arrives
  task automatic check_section(input int region, input logic [31:0] end_word);
    int key;
    int count;
    key = region * 256 + (expect_frame % 256);
    count = emitted[region].size();
    for (int i = 0; i < count; i++) begin
      if (i >= sent_words[key].size()) begin
        fail($sformatf("frame %0d region %0d: word %0d was never sent", expect_frame, region, i));
      end else if (sent_words[key][i][31] || emitted[region][i] != packet_of(region, sent_words[key][i])) begin
        fail($sformatf("frame %0d region %0d: word %0d is %h, expected %h", expect_frame, region, i,
                       emitted[region][i], packet_of(region, sent_words[key][i])));
      end
    end
    if (end_word == disabled_word(region, expect_frame)) begin
      if (!disabled_seen[region]) begin
        fail($sformatf("frame %0d region %0d: disabled end word for an enabled region", expect_frame, region));
      end
    end else if (count >= sent_words[key].size() || end_word != packet_of(region, sent_words[key][count])) begin
      fail($sformatf("frame %0d region %0d: end word %h does not follow the region's own words", expect_frame,
                     region, end_word));
    end
  endtask

  task automatic check_word(input logic [31:0] word);
    frame_words++;
    case (check_state)
      EXPECT_HEADER: begin
        bit counted;
        bit same_cycle;
        bit arrived;
        bit overwritten;
        bit suspect;
        logic [2:0] flags;
        if (word[31:29] != 3'b100 || word[28:19] != '0) begin
          fail($sformatf("expected first header word, got %h", word));
        end
        if (word[15:0] != 16'(expect_frame)) begin
          fail($sformatf("frame number %0d, expected %0d", word[15:0], expect_frame));
        end
        // A strobe decoded in the cycle that opens the frame is the frame's own
        counted = model_count > expect_frame;
        same_cycle = !counted && !(^decoded_command) && decoded_command[0];
        arrived = counted || same_cycle;
        overwritten = counted && (model_count - expect_frame > 8);
        suspect = model_unexplained != 0;
        flags = {suspect, overwritten, !arrived};
        if (word[18:16] != flags) begin
          fail($sformatf("frame %0d header flags %b, expected %b", expect_frame, word[18:16], flags));
        end
        if (!arrived && !frame_sent[expect_frame % 256]) begin
          fail($sformatf("frame %0d opened before its strobe and before any of its words", expect_frame));
        end
        if ((word[18:16] != '0) != orbit_flagged) begin
          fail("orbit_flagged pulse does not match the header");
        end
        if (same_cycle) begin
          expect_orbit = 24'(orbit_after(decoded_command));
        end else begin
          expect_orbit = (arrived && !overwritten) ? 24'(model_table[expect_frame % 8]) : '0;
        end
        missing_headers += !arrived;
        overwritten_headers += overwritten;
        suspect_headers += suspect;
        header_cycle[expect_frame] = cycle;
        header_flags[expect_frame] = int'(word[18:16]);
        // A missing strobe counts as received and explains one parity error
        if (!arrived) begin
          model_count = expect_frame + 1;
          if (model_unexplained > 0) begin
            model_unexplained--;
          end
        end
        frame_words = 1;
        disabled_at_open = ~region_enable;
        disabled_seen = ~region_enable;
        disabled_written = 0;
        sections_ended = '0;
        section_words = 0;
        expect_truncated = '0;
        for (int r = 0; r < 16; r++) begin
          emitted[r].delete();
        end
        check_state = EXPECT_ORBIT;
      end
      EXPECT_ORBIT: begin
        if (word != {3'b101, 5'b0, expect_orbit}) begin
          fail($sformatf("frame %0d orbit word %h, expected %h", expect_frame, word, {3'b101, 5'b0, expect_orbit}));
        end
        header_orbit[expect_frame] = int'(word[23:0]);
        check_state = IN_SECTIONS;
      end
      IN_SECTIONS: begin
        int region;
        region = word[29:26];
        if (word[31:30] == 2'b11) begin
          if (sections_ended != '1) begin
            fail($sformatf("frame %0d trailer before every section ended (%h)", expect_frame, sections_ended));
          end
          if (word != {3'b110, 13'b0, expect_truncated}) begin
            fail($sformatf("frame %0d truncation word %h, expected mask %h", expect_frame, word, expect_truncated));
          end
          check_state = EXPECT_COUNT;
        end else if (word[31]) begin
          fail($sformatf("frame %0d header word %h inside the sections", expect_frame, word));
        end else begin
          if (word[2:0] != 3'(expect_frame)) begin
            fail($sformatf("frame %0d word %h carries frame bits %0d", expect_frame, word, word[2:0]));
          end
          if (sections_ended[region]) begin
            fail($sformatf("frame %0d region %0d: word %h after its region-end word", expect_frame, region, word));
          end
          // Disabled regions' end words come first, in ascending order
          if (disabled_written < $countones(disabled_at_open)) begin
            int nth;
            int wanted;
            nth = 0;
            wanted = -1;
            for (int r = 0; r < 16; r++) begin
              if (disabled_at_open[r]) begin
                if (nth == disabled_written) begin
                  wanted = r;
                end
                nth++;
              end
            end
            if (word != disabled_word(wanted, expect_frame)) begin
              fail($sformatf("frame %0d: word %h where the disabled end word of region %0d belongs", expect_frame,
                             word, wanted));
            end
            disabled_written++;
          end
          if (word[30]) begin
            if (!end_valid || end_region != 4'(region) || end_clusters != word[10:3] || end_dropped != word[18:11]) begin
              fail($sformatf("frame %0d region %0d: end status does not match the word", expect_frame, region));
            end
            check_section(region, word);
            sections_ended[region] = 1'b1;
            last_end_word[region] = word;
            expect_truncated[region] = word[23];
          end else begin
            emitted[region].push_back(word);
          end
          if (word != disabled_word(region, expect_frame)) begin
            emitted_group_words++;
          end
          section_words++;
        end
      end
      EXPECT_COUNT: begin
        logic [3:0] flags;
        flags = {parity_window, late_window, stale_window, throttle_window};
        if (word[31:29] != 3'b111 || word[28:20] != '0) begin
          fail($sformatf("frame %0d: expected the count trailer, got %h", expect_frame, word));
        end
        if (word[15:0] != 16'(frame_words > 65535 ? 65535 : frame_words)) begin
          fail($sformatf("frame %0d word count %0d, expected %0d", expect_frame, word[15:0], frame_words));
        end
        if (word[19:16] != flags) begin
          fail($sformatf("frame %0d error flags %b, expected %b", expect_frame, word[19:16], flags));
        end
        trailer_cycle[expect_frame] = cycle;
        trailer_flags[expect_frame] = int'(word[19:16]);
        frames_done++;
        expect_frame++;
        check_state = EXPECT_HEADER;
      end
      default: begin
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      bit trailer_now;
      // The command decoded in the cycle that issued the word now written
      command_history.push_back(timing_cmd);
      decoded_command = (command_history.size() > 3) ? command_history.pop_front() : 4'b0000;
      trailer_now = buffer_write && buffer_word[31:29] == 3'b111 && check_state == EXPECT_COUNT;
      if (buffer_write) begin
        check_word(buffer_word);
      end else if (end_valid) begin
        fail("end status without a region-end word");
      end
      model_apply(decoded_command);
      disabled_seen = disabled_seen | ~region_enable;
      late_pulses += late_word;
      stale_pulses += stale_word;
      flagged_pulses += orbit_flagged;
      // Error flags cover the cycles from one count trailer to the next
      late_window = trailer_now ? late_word : (late_window | late_word);
      stale_window = trailer_now ? stale_word : (stale_window | stale_word);
      parity_window = trailer_now ? parity_previous : (parity_window | parity_previous);
      throttle_window = trailer_now ? throttle_previous : (throttle_window | throttle_previous);
      parity_previous = parity_error;
      throttle_previous = throttle;
    end
  end

  // Stimulus tasks

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(input logic [3:0] code);
    @(negedge clk);
    timing_cmd = code;
    @(negedge clk);
    timing_cmd = '0;
  endtask

  task automatic send_strobe();
    command(4'b1001);
  endtask

  task automatic heartbeats(input int count);
    repeat (count) command(4'b1010);
  endtask

  task automatic push_cluster(input int region, input int frame, input int address, input int hitmap);
    region_queue[region].push_back(cluster_word(16'(address), 7'(hitmap), 8'(frame)));
  endtask

  task automatic push_end(input int region, input int frame, input int clusters, input bit truncated = 0,
                          input int dropped = 0);
    region_queue[region].push_back(region_end_word(1'b0, 1'b0, truncated, 4'(clusters % 16), 8'(dropped),
                                                   8'(clusters), 8'(frame)));
  endtask

  // Give every listed region a random section of the frame
  task automatic push_frame(input int frame, input logic [15:0] regions, input int max_clusters);
    for (int r = 0; r < 16; r++) begin
      if (regions[r]) begin
        int clusters;
        clusters = $urandom_range(max_clusters);
        for (int c = 0; c < clusters; c++) begin
          push_cluster(r, frame, $urandom_range(16'hffff), $urandom_range(127));
        end
        push_end(r, frame, clusters, $urandom_range(7) == 0, $urandom_range(3));
      end
    end
  endtask

  task automatic wait_frames(input int count, input int limit = 4000);
    int waited;
    waited = 0;
    while (frames_done < count && waited < limit) begin
      step();
      waited++;
    end
    if (frames_done < count) begin
      fail($sformatf("only %0d of %0d frames completed", frames_done, count));
    end
  endtask

  task automatic wait_quiet(input int cycles = 40);
    step(cycles);
  endtask

  // Every sent word was either written or counted as discarded
  task automatic check_accounting();
    int queued;
    queued = 0;
    for (int r = 0; r < 16; r++) begin
      queued += region_queue[r].size();
    end
    if (total_sent - emitted_group_words != late_pulses + stale_pulses) begin
      fail($sformatf("%0d words sent, %0d written, but %0d late and %0d stale", total_sent, emitted_group_words,
                     late_pulses, stale_pulses));
    end
    $display("  %0d frames, %0d words sent, %0d written, %0d late, %0d stale, %0d still queued", frames_done,
             total_sent, emitted_group_words, late_pulses, stale_pulses, queued);
  endtask

  task automatic start_test(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    timing_cmd = '0;
    region_enable = '1;
    hold = '0;
    drain = 1'b1;
    drain_percent = 100;
    checker_reset();
    model_reset();
    step(3);
    rst_n = 1'b1;
    step(2);
    $display("[%0d] %s", cycle, name);
  endtask

  int test_errors;
  int tests_passed = 0;
  int tests_failed = 0;

  task automatic end_test();
    wait_quiet();
    check_accounting();
    if (errors == test_errors) begin
      tests_passed++;
      $display("  passed");
    end else begin
      tests_failed++;
      $display("  FAILED with %0d errors", errors - test_errors);
    end
    test_errors = errors;
  endtask

  // Tests

  // Frames in order with random sections, uneven draining, and the merge latency
  task automatic test_frame_order();
    int seen_in;
    int seen_out;
    start_test("frame order, headers and latency");
    drain_percent = 70;
    for (int f = 0; f < 8; f++) begin
      heartbeats($urandom_range(3));
      send_strobe();
      push_frame(f, 16'hffff, 6);
    end
    wait_frames(8);
    wait_quiet();

    // Measure one cluster through an open frame with nothing else queued
    send_strobe();
    wait_quiet(20);
    push_cluster(5, 8, 16'h1234, 7'h11);
    seen_in = -1;
    seen_out = -1;
    for (int i = 0; i < 40 && seen_out < 0; i++) begin
      @(posedge clk);
      if (group_valid[1] && seen_in < 0) begin
        seen_in = cycle;
      end
      if (buffer_write && buffer_word[31:30] == KIND_CLUSTER) begin
        seen_out = cycle;
      end
    end
    if (seen_out - seen_in != 2) begin
      fail($sformatf("group word took %0d cycles from the stream pipe to the packet buffer, expected 2",
                     seen_out - seen_in));
    end
    $display("  stream pipe to packet buffer: %0d cycles", seen_out - seen_in);
    step();
    push_frame(8, 16'hffdf, 3);
    push_end(5, 8, 1);
    wait_frames(9);
    end_test();
  endtask

  // Regions disabled before the frame opens get their end words right after the headers
  task automatic test_disabled_regions();
    start_test("disabled regions");
    region_enable = ~16'b0001_0000_1000_1001;
    for (int f = 0; f < 3; f++) begin
      send_strobe();
      push_frame(f, 16'hffff, 3);
    end
    wait_frames(3);
    wait_quiet();
    if (late_pulses == 0) begin
      fail("no late words counted for the disabled regions' own words");
    end
    end_test();
  endtask

  // A region disabled while its words wait in the top pipeline or the group buffer
  task automatic test_disable_in_flight();
    int late_before;
    start_test("region disabled with its words in flight");

    // Words held in the group buffer: a full packet buffer stops the merge
    send_strobe();
    step(10);
    drain = 1'b0;
    level = CAPACITY - 18;
    step(4);
    for (int c = 0; c < 5; c++) begin
      push_cluster(5, 0, 16'h0100 + 8 * c, 3);
    end
    push_end(5, 0, 5);
    step(20);
    late_before = late_pulses;
    region_enable[5] = 1'b0;
    step(20);
    drain = 1'b1;
    push_frame(0, 16'hffdf, 3);
    wait_frames(1);
    wait_quiet();
    if (late_pulses == late_before) begin
      fail("the disabled region's buffered words were not discarded as late");
    end

    // Words in the stream pipe: disable in the cycle the region's end word leaves the group
    region_enable[5] = 1'b1;
    send_strobe();
    step(10);
    push_cluster(4, 1, 16'h0200, 1);
    push_cluster(4, 1, 16'h0210, 1);
    push_end(4, 1, 2);
    while (!(source_valid[1] && source_word[1][31])) begin
      @(posedge clk);
    end
    @(negedge clk);
    region_enable[4] = 1'b0;
    step(20);
    push_frame(1, 16'hffef, 3);
    wait_frames(2);

    // Re-enabled regions take part in the next frame as usual
    region_enable = '1;
    send_strobe();
    push_frame(2, 16'hffff, 4);
    wait_frames(3);
    end_test();
  endtask

  // Words of a frame that has already closed are stale
  task automatic test_stale_words();
    start_test("stale words");
    send_strobe();
    push_frame(0, 16'hffff, 2);
    wait_frames(1);
    send_strobe();
    push_cluster(9, 0, 16'h4000, 1);
    push_cluster(9, 0, 16'h4010, 2);
    push_end(9, 0, 2);
    push_frame(1, 16'hffff, 2);
    wait_frames(2);
    wait_quiet();
    if (stale_pulses != 3) begin
      fail($sformatf("%0d stale words counted, expected 3", stale_pulses));
    end
    if (trailer_flags[1] != 4'b0010) begin
      fail($sformatf("frame 1 error flags %b, expected the stale flag alone", trailer_flags[1]));
    end
    end_test();
  endtask

  // No frame opens before its strobe unless one of its words arrives
  task automatic test_strobe_pacing();
    int strobe_cycle;
    start_test("strobe pacing");
    region_enable = '0;
    step(60);
    if (frames_done != 0 || check_state != EXPECT_HEADER) begin
      fail("a frame opened without a strobe");
    end
    for (int f = 0; f < 3; f++) begin
      strobe_cycle = cycle;
      send_strobe();
      wait_frames(f + 1, 100);
      if (header_cycle[f] - strobe_cycle > 10) begin
        fail($sformatf("frame %0d opened %0d cycles after its strobe", f, header_cycle[f] - strobe_cycle));
      end
      step(40);
      if (frames_done != f + 1 || check_state != EXPECT_HEADER) begin
        fail($sformatf("frame %0d opened without its strobe", f + 1));
      end
    end

    // Frame 3 has no strobe, its first word opens it
    region_enable = 16'h0001;
    step(10);
    push_cluster(0, 3, 16'h0042, 0);
    push_end(0, 3, 1);
    wait_frames(4, 100);
    if (header_flags[3] != 3'b001) begin
      fail($sformatf("frame 3 header flags %b, expected orbit missing", header_flags[3]));
    end
    send_strobe();
    push_frame(4, 16'h0001, 2);
    wait_frames(5, 100);
    if (header_flags[4] != 3'b000) begin
      fail($sformatf("frame 4 header flags %b, expected none", header_flags[4]));
    end
    end_test();
  endtask

  // Strobes more than eight ahead of the open frame overwrite its orbit entry
  task automatic test_strobe_overrun();
    start_test("strobe overrun");
    for (int s = 0; s < 12; s++) begin
      heartbeats(s + 1);
      send_strobe();
    end
    step(20);
    for (int f = 0; f < 13; f++) begin
      push_frame(f, 16'hffff, 1);
    end
    wait_frames(13);
    for (int f = 1; f < 13; f++) begin
      int expected;
      expected = (f <= 3) ? 3'b010 : (f == 12) ? 3'b001 : 3'b000;
      if (header_flags[f] != expected) begin
        fail($sformatf("frame %0d header flags %b, expected %b", f, header_flags[f], expected));
      end
    end
    if (header_orbit[7] != 36) begin
      fail($sformatf("frame 7 orbit %0d, expected 36", header_orbit[7]));
    end
    end_test();
  endtask

  // A strobe lost to a parity error: the next frame opens by its words and realigns
  task automatic test_missing_strobe();
    start_test("missing strobe and parity error");
    send_strobe();
    push_frame(0, 16'hffff, 2);
    wait_frames(1);
    heartbeats(2);
    command(4'b0001);
    step(10);
    if (!orbit_suspect) begin
      fail("parity error did not set the suspect state");
    end
    push_frame(1, 16'hffff, 2);
    wait_frames(2);
    heartbeats(1);
    send_strobe();
    push_frame(2, 16'hffff, 2);
    wait_frames(3);
    if (header_flags[1] != 3'b101) begin
      fail($sformatf("frame 1 header flags %b, expected suspect and missing", header_flags[1]));
    end
    if (header_flags[2] != 3'b000 || header_orbit[2] != 3) begin
      fail($sformatf("frame 2 flags %b orbit %0d, expected none and 3", header_flags[2], header_orbit[2]));
    end
    if (trailer_flags[1][3] != 1'b1) begin
      fail("frame 1 trailer misses the parity flag");
    end

    // An orbit reset also ends the suspect state
    command(4'b0010);
    step(10);
    if (!orbit_suspect) begin
      fail("parity error did not set the suspect state");
    end
    command(4'b1100);
    step(6);
    if (orbit_suspect) begin
      fail("orbit reset did not clear the suspect state");
    end
    send_strobe();
    push_frame(3, 16'hffff, 1);
    wait_frames(4);
    if (header_flags[3] != 3'b000 || header_orbit[3] != 0) begin
      fail($sformatf("frame 3 flags %b orbit %0d, expected none and 0", header_flags[3], header_orbit[3]));
    end
    if (strobe_count != 16'd4) begin
      fail($sformatf("strobe count %0d, expected 4", strobe_count));
    end
    end_test();
  endtask

  // Two or three commands in one cycle
  task automatic test_combined_commands();
    start_test("combined timing commands");
    heartbeats(5);
    command(4'b0011);
    heartbeats(2);
    command(4'b0110);
    heartbeats(3);
    send_strobe();
    heartbeats(4);
    command(4'b0101);
    heartbeats(2);
    command(4'b1111);
    heartbeats(1);
    send_strobe();
    for (int f = 0; f < 5; f++) begin
      push_frame(f, 16'hffff, 1);
    end
    wait_frames(5);
    if (header_orbit[0] != 6 || header_orbit[1] != 3 || header_orbit[2] != 0 || header_orbit[3] != 0
        || header_orbit[4] != 1) begin
      fail($sformatf("orbits %0d %0d %0d %0d %0d, expected 6 3 0 0 1", header_orbit[0], header_orbit[1],
                     header_orbit[2], header_orbit[3], header_orbit[4]));
    end
    if (orbit != 24'd1) begin
      fail($sformatf("orbit count %0d, expected 1", orbit));
    end
    end_test();
  endtask

  // A nearly full packet buffer still takes every end word and trailer the frame needs
  task automatic test_room_check();
    int free_left;
    int reserve;
    start_test("room check with a nearly full buffer");
    drain = 1'b0;
    level = CAPACITY - 24;
    send_strobe();
    push_frame(0, 16'hffff, 4);
    step(200);
    free_left = CAPACITY - level;
    reserve = 16 - $countones(sections_ended) + 2;
    if (free_left < reserve || free_left > reserve + 1) begin
      fail($sformatf("%0d words left free, expected the reserve of %0d for open sections and trailers, or one more",
                     free_left, reserve));
    end
    $display("  %0d words left free for a reserve of %0d", free_left, reserve);
    if (frames_done != 0) begin
      fail("frame closed without its group words");
    end
    region_enable = '0;
    step(40);
    if (frames_done != 1) begin
      fail("disabled end words and trailers did not fit in the reserve");
    end
    $display("  buffer level %0d of %0d with frame 0 closed", level, CAPACITY);
    send_strobe();
    step(40);
    if (frames_done != 1 || check_state != EXPECT_HEADER) begin
      fail("a frame opened without room for its reserve");
    end
    region_enable = '1;
    drain = 1'b1;
    push_frame(1, 16'hffff, 4);
    wait_frames(2);
    end_test();
  endtask

  // Negedges from now until a matching word is in the write stage
  task automatic await_word(input logic [31:0] mask, input logic [31:0] value, input int limit, output int edges);
    edges = 0;
    while (!(buffer_write && ((buffer_word & mask) == value)) && edges < limit) begin
      step();
      edges++;
    end
    if (edges >= limit) begin
      fail($sformatf("word %h under mask %h not written within %0d cycles", value, mask, limit));
    end
  endtask

  localparam int VICTIM = 5;
  localparam logic [31:0] REGION_MASK = 32'hFC00_0000;
  localparam logic [31:0] CLUSTER_MASK = 32'hFFFF_FC00;

  // Frame 0 open, every region's section queued behind held groups, then released together
  task automatic queue_sections_held();
    send_strobe();
    step(8);
    hold = '1;
    for (int r = 0; r < 16; r++) begin
      int clusters;
      clusters = (r == VICTIM) ? 2 : 5;
      for (int c = 0; c < clusters; c++) begin
        push_cluster(r, 0, 16'h1000 * r + 16 * c, c + 1);
      end
      push_end(r, 0, clusters);
    end
    step(2);
    hold = '0;
  endtask

  // Region 5's enable clears in each cycle from three before to three after the grant of one of its
  // words, its region-end word or its last cluster. The section must end exactly once.
  task automatic test_enable_at_grant();
    logic [31:0] target_mask [2];
    logic [31:0] target_value [2];
    string target_name [2];
    int edges;
    int grant_edge;
    target_mask = '{REGION_MASK, CLUSTER_MASK};
    target_value = '{{KIND_REGION_END, 4'(VICTIM), 26'b0}, {KIND_CLUSTER, 4'(VICTIM), 16'(16'h1000 * VICTIM + 16), 10'b0}};
    target_name = '{"region-end word", "last cluster"};
    for (int target = 0; target < 2; target++) begin
      // Find the cycle that grants the target word, with no enable change
      start_test($sformatf("enable cleared around the grant of region %0d's %s: reference", VICTIM, target_name[target]));
      queue_sections_held();
      await_word(target_mask[target], target_value[target], 200, edges);
      grant_edge = edges - 1;
      $display("  %s granted %0d cycles after the release", target_name[target], grant_edge);
      wait_frames(1);
      end_test();

      for (int offset = -3; offset <= 3; offset++) begin
        start_test($sformatf("enable cleared %0d cycles from the grant of region %0d's %s", offset, VICTIM,
                             target_name[target]));
        queue_sections_held();
        step(grant_edge + offset);
        region_enable[VICTIM] = 1'b0;
        wait_frames(1);

        // The builder writes the disabled word unless the region's own one was granted first
        if (target == 0) begin
          if ((offset <= 0) != (last_end_word[VICTIM][24] == 1'b1)) begin
            fail($sformatf("region %0d ended with %h, expected the %s end word", VICTIM, last_end_word[VICTIM],
                           (offset <= 0) ? "disabled" : "region's own"));
          end
        end
        $display("  region %0d ended with %h", VICTIM, last_end_word[VICTIM]);

        // The next frame starts with the disabled word and closes
        send_strobe();
        push_frame(1, 16'hffff, 2);
        wait_frames(2);
        if (last_end_word[VICTIM] != disabled_word(VICTIM, 1)) begin
          fail($sformatf("frame 1 region %0d ended with %h, expected the disabled word", VICTIM, last_end_word[VICTIM]));
        end
        end_test();
      end
    end
  endtask

  // Enables cleared one per cycle while clusters are merged into a nearly full packet buffer. The room
  // check must count the word in the write stage, or the last trailer overruns the buffer.
  task automatic test_room_at_issue();
    int edges;
    int cleared;
    for (int spare = 0; spare < 4; spare++) begin
      for (int lag = 0; lag < 2; lag++) begin
        start_test($sformatf("room at issue: %0d free words past the frame's 20, enables cleared %0d cycles after a cluster",
                             spare, lag));
        drain = 1'b0;
        level = CAPACITY - 20 - spare;
        send_strobe();
        for (int r = 0; r < 16; r++) begin
          for (int c = 0; c < 6; c++) begin
            push_cluster(r, 0, 16'h0800 * r + 16 * c, r + c);
          end
          push_end(r, 0, 6);
        end
        drain = 1'b1;
        drain_percent = 4;
        await_word(32'hC000_0000, {KIND_CLUSTER, 30'b0}, 2000, edges);
        step(lag);
        cleared = 0;
        for (int r = 0; r < 16; r++) begin
          if (!sections_ended[r]) begin
            region_enable[r] = 1'b0;
            cleared++;
            step();
          end
        end
        $display("  %0d enables cleared, buffer level %0d", cleared, level);
        wait_frames(1, 2000);
        $display("  frame 0 closed at level %0d, %0d words free", level, CAPACITY - level);
        region_enable = '1;
        drain_percent = 100;
        send_strobe();
        push_frame(1, 16'hffff, 3);
        wait_frames(2);
        end_test();
      end
    end
  endtask

  // Two strobes lost to parity errors in one frame leave the strobe count one behind until a second
  // missing strobe is counted as received, so every header until then is marked orbit suspect
  task automatic test_two_lost_strobes();
    start_test("two strobes lost to parity errors in one frame");
    heartbeats(1);
    send_strobe();
    for (int r = 1; r < 16; r++) begin
      push_cluster(r, 0, 16'h0100 * r, 1);
      push_end(r, 0, 1);
    end
    push_cluster(0, 0, 16'h0040, 0);
    step(20);
    heartbeats(1);
    command(4'b0001);
    heartbeats(1);
    command(4'b0001);
    step(4);
    push_end(0, 0, 1);
    wait_frames(1);

    // Frame 1 opens on its words and explains one loss
    push_frame(1, 16'hffff, 2);
    wait_frames(2);
    wait_quiet(20);

    // Strobes 3 and 4 are counted as 2 and 3, and their frames carry the next strobe's orbit
    for (int f = 2; f < 4; f++) begin
      heartbeats(1);
      send_strobe();
      push_frame(f, 16'hffff, 2);
      wait_frames(f + 1);
      wait_quiet(20);
    end

    // Frame 4 opens on its words before strobe 5 and explains the second loss
    push_frame(4, 16'hffff, 2);
    wait_frames(5);
    wait_quiet(20);
    heartbeats(1);
    send_strobe();
    push_frame(5, 16'hffff, 2);
    wait_frames(6);
    for (int f = 0; f < 6; f++) begin
      $display("  frame %0d header flags %03b orbit %0d", f, header_flags[f][2:0], header_orbit[f]);
    end
    if (header_flags[1] != 3'b101) begin
      fail($sformatf("frame 1 header flags %03b, expected suspect and missing", header_flags[1]));
    end
    if (header_flags[2] != 3'b100 || header_flags[3] != 3'b100) begin
      fail($sformatf("frames 2 and 3 header flags %03b and %03b, expected suspect", header_flags[2], header_flags[3]));
    end
    if (header_flags[4] != 3'b101) begin
      fail($sformatf("frame 4 header flags %03b, expected suspect and missing", header_flags[4]));
    end
    if (header_flags[5] != 3'b000 || header_orbit[5] != 6) begin
      fail($sformatf("frame 5 flags %03b orbit %0d, expected none and 6", header_flags[5], header_orbit[5]));
    end
    if (orbit_suspect) begin
      fail("orbit suspect still set with both losses explained");
    end

    // An orbit reset clears the count of two losses at once
    command(4'b0001);
    command(4'b1011);
    step(6);
    if (!orbit_suspect) begin
      fail("two parity errors did not set orbit suspect");
    end
    command(4'b1100);
    step(6);
    if (orbit_suspect) begin
      fail("orbit reset did not clear orbit suspect");
    end
    send_strobe();
    push_frame(6, 16'hffff, 1);
    wait_frames(7);
    if (header_flags[6] != 3'b000) begin
      fail($sformatf("frame 6 header flags %03b after the orbit reset, expected none", header_flags[6]));
    end
    end_test();
  endtask

  // A strobe decoded one cycle before, in, and one cycle after the cycle in which its frame opens on a
  // word. Up to the opening cycle it is the frame's own strobe and is counted once.
  task automatic test_strobe_at_open();
    int open_edge;
    int edges;
    int strobe_seen;
    int header_seen;
    start_test("strobe at the opening cycle: reference");
    send_strobe();
    push_frame(0, 16'hffff, 0);
    wait_frames(1);
    wait_quiet(20);
    hold = '1;
    for (int r = 0; r < 16; r++) begin
      push_end(r, 1, 0);
    end
    step(2);
    hold = '0;
    await_word(32'hE000_0000, 32'h8000_0000, 100, edges);
    open_edge = edges - 1;
    $display("  frame 1 opens on its first word %0d cycles after the release", open_edge);
    wait_frames(2);
    end_test();

    for (int offset = -1; offset <= 1; offset++) begin
      start_test($sformatf("strobe decoded %0d cycles from the cycle that opens its frame on a word", offset));
      send_strobe();
      push_frame(0, 16'hffff, 0);
      wait_frames(1);
      heartbeats(2);
      command(4'b0010);
      wait_quiet(20);
      hold = '1;
      for (int r = 0; r < 16; r++) begin
        push_end(r, 1, 0);
      end
      step(2);
      hold = '0;
      strobe_seen = -1;
      header_seen = -1;
      fork
        begin
          step(open_edge - 2 + offset);
          timing_cmd = 4'b1001;
          step();
          timing_cmd = 4'b0000;
        end
        for (int i = 0; i < 40; i++) begin
          if (strobe && strobe_seen < 0) begin
            strobe_seen = i;
          end
          if (buffer_write && buffer_word[31:29] == 3'b100 && header_seen < 0) begin
            header_seen = i - 1;
          end
          step();
        end
      join
      wait_frames(2);
      $display("  strobe decoded in cycle %0d, frame 1 opened in cycle %0d, header flags %03b orbit %0d, strobe count %0d",
               strobe_seen, header_seen, header_flags[1][2:0], header_orbit[1], strobe_count);
      if (strobe_seen - header_seen != offset) begin
        fail($sformatf("strobe decoded %0d cycles from the opening, expected %0d", strobe_seen - header_seen, offset));
      end
      step(40);
      if (offset <= 0) begin
        if (header_flags[1] != 3'b100 || header_orbit[1] != 2) begin
          fail($sformatf("frame 1 flags %03b orbit %0d, expected suspect and orbit 2", header_flags[1], header_orbit[1]));
        end
        if (strobe_count != 16'd2) begin
          fail($sformatf("strobe count %0d after frame 1, expected 2", strobe_count));
        end
        if (check_state != EXPECT_HEADER) begin
          fail("frame 2 opened without its strobe or a word");
        end
        send_strobe();
      end else begin
        // Outside the interface's timing: the late strobe is taken as frame 2's
        if (header_flags[1] != 3'b101) begin
          fail($sformatf("frame 1 flags %03b, expected suspect and missing", header_flags[1]));
        end
        if (strobe_count != 16'd3) begin
          fail($sformatf("strobe count %0d, expected 3 with the late strobe taken as frame 2's", strobe_count));
        end
      end
      push_frame(2, 16'hffff, 1);
      wait_frames(3);
      $display("  frame 2 header flags %03b", header_flags[2][2:0]);
      if (header_flags[2] != ((offset <= 0) ? 3'b100 : 3'b000)) begin
        fail($sformatf("frame 2 header flags %03b, expected %03b", header_flags[2], (offset <= 0) ? 3'b100 : 3'b000));
      end
      end_test();
    end
  endtask

  initial begin
    test_errors = 0;
    step(2);
    test_frame_order();
    test_disabled_regions();
    test_disable_in_flight();
    test_stale_words();
    test_strobe_pacing();
    test_strobe_overrun();
    test_missing_strobe();
    test_combined_commands();
    test_room_check();
    test_enable_at_grant();
    test_room_at_issue();
    test_two_lost_strobes();
    test_strobe_at_open();
    $display("frame builder: %0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule

// Link monitor and frame scoreboard

module link_monitor
  import rdo_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [19:0] link0_word,
  input  logic [19:0] link1_word
);

  localparam int SECTION_WORDS = 8192;

  // Header latency from frame open to the link pins, with the links free
  localparam int HEADER_LATENCY_MIN = 2;
  localparam int HEADER_LATENCY_MAX = 48;

  typedef enum int {WAIT_HEADER, HEADER_SECOND, BODY, TRAILER_SECOND} frame_state_t;

  bit running [2];
  int since_reset;
  bit leaving_reset [2];
  frame_state_t state;
  bit previous_idle;
  int frame_number;
  int word_count;
  logic [15:0] ended;
  logic [15:0] truncation;
  logic [15:0] open_enables;
  bit leading_disabled;
  int last_disabled_region;
  logic [31:0] section [REGIONS][SECTION_WORDS];
  int section_count [REGIONS];
  logic [31:0] first_header;
  logic [31:0] first_trailer;
  longint frame_header_cycle;
  int idle_words;
  int progress_every = 8;

  // Round robin: the last region granted in each group, the last group, and the groups seen in the frame
  int last_member [4];
  bit member_known [4];
  int last_group;
  bit [3:0] groups_seen;

  // Regions whose last section on the links was marked disabled
  logic [REGIONS-1:0] after_disabled;

  // Data words per link and cluster words per region and frame
  int link_data_words [2];
  int cluster_words [REGIONS][HISTORY];

  // Symbols sent, by link, position in the word, running disparity before the symbol and byte
  bit data_sent [2][2][2][256];
  bit control_sent [2][2][2][256];

  initial begin
    running[0] = 0;
    running[1] = 0;
    leaving_reset[0] = 0;
    leaving_reset[1] = 0;
    since_reset = 0;
    state = WAIT_HEADER;
    previous_idle = 0;
    idle_words = 0;
    link_data_words[0] = 0;
    link_data_words[1] = 0;
    after_disabled = '0;
    reset_arbitration();
  end

  // A core reset points both arbiters at their first requester
  function automatic void reset_arbitration();
    for (int g = 0; g < 4; g++) begin
      last_member[g] = 3;
      member_known[g] = 1;
    end
    last_group = 3;
    groups_seen = '0;
  endfunction

  // Check a grant against round robin. In a frame that was queued whole before it opened, every region
  // whose section is still open waits at its group arbiter, and every group that has sent a word of the
  // frame and still has an open section waits at the frame builder.
  function automatic void check_grant(int region);
    int group = region / 4;
    int member = region % 4;
    int passed;
    bit queued = arbitration_frame[frame_number % HISTORY];
    logic [3:0] waiting;

    // Grants that the links can't show leave the group arbiter's pointer unknown
    if (discards_allowed || open_enables[4 * group +: 4] != 4'hF || region_enable_shadow[4 * group +: 4] != 4'hF)
      member_known[group] = 0;

    // Group arbiter
    if (queued && member_known[group]) begin
      waiting = ~ended[4 * group +: 4];
      waiting[member] = 1'b0;
      if (waiting != '0)
        arbitration_region_choices[frame_number % HISTORY]++;
      for (int step = 1; step < 4; step++) begin
        passed = (last_member[group] + step) % 4;
        if (passed == member)
          break;
        if (waiting[passed]) begin
          arbitration_misses++;
          fail($sformatf("frame %0d: region %0d granted after region %0d while region %0d waited", frame_number, region,
                         4 * group + last_member[group], 4 * group + passed));
          break;
        end
      end
    end

    // Frame builder
    if (queued) begin
      for (int g = 0; g < 4; g++)
        waiting[g] = groups_seen[g] && ended[4 * g +: 4] != 4'hF && g != group;
      if (waiting != '0)
        arbitration_group_choices[frame_number % HISTORY]++;
      for (int step = 1; step < 4; step++) begin
        passed = (last_group + step) % 4;
        if (passed == group)
          break;
        if (waiting[passed]) begin
          arbitration_misses++;
          fail($sformatf("frame %0d: group %0d merged after group %0d while group %0d waited", frame_number, group,
                         last_group, passed));
          break;
        end
      end
    end

    last_member[group] = member;
    member_known[group] = 1;
    last_group = group;
    groups_seen[group] = 1'b1;
  endfunction

  // Decode one symbol on one link, updating its running disparity
  function automatic bit decode(int link, int where, logic [9:0] symbol, output logic [7:0] value, output bit control);
    logic [12:0] entry;
    entry = code_table[{running[link], symbol}];
    value = entry[7:0];
    control = entry[11];
    if (!entry[12]) begin
      if (code_table[{!running[link], symbol}][12])
        fail($sformatf("link %0d symbol %010b has the wrong running disparity", link, symbol));
      else
        fail($sformatf("link %0d symbol %010b is not a code group", link, symbol));
      return 0;
    end
    if (control)
      control_sent[link][where][running[link]][value] = 1'b1;
    else
      data_sent[link][where][running[link]][value] = 1'b1;
    running[link] = entry[10];
    return 1;
  endfunction

  // Count the bytes that a link never sent as data at one running disparity, in either position
  function automatic int data_missing(int link, bit disparity, output int first_missing);
    int missing = 0;
    first_missing = -1;
    for (int value = 0; value < 256; value++)
      if (!data_sent[link][0][disparity][value] && !data_sent[link][1][disparity][value]) begin
        if (missing == 0)
          first_missing = value;
        missing++;
      end
    return missing;
  endfunction

  // Count the bytes that one symbol position of a link carried as data at either disparity
  function automatic int position_values(int link, int where);
    int count = 0;
    for (int value = 0; value < 256; value++)
      count += data_sent[link][where][0][value] | data_sent[link][where][1][value];
    return count;
  endfunction

  // Decode a link word: 0 idle, 1 data, 2 fault
  function automatic int decode_word(int link, logic [19:0] word, output logic [15:0] half);
    logic [7:0] high;
    logic [7:0] low;
    bit high_control;
    bit low_control;
    bit ok;
    half = '0;
    ok = decode(link, 0, word[19:10], high, high_control);
    ok &= decode(link, 1, word[9:0], low, low_control);
    if (!ok)
      return 2;
    if (high_control && high == 8'hBC && !low_control && low == 8'hB5)
      return 0;
    if (high_control || low_control) begin
      fail($sformatf("link %0d word %05h carries an unexpected control symbol", link, word));
      return 2;
    end
    half = {high, low};
    return 1;
  endfunction

  function automatic void reset_frame();
    groups_seen = '0;
    word_count = 0;
    ended = '0;
    truncation = '0;
    leading_disabled = 1;
    last_disabled_region = -1;
    for (int r = 0; r < REGIONS; r++) begin
      section_count[r] = 0;
      cluster_words[r][frame_number % HISTORY] = 0;
    end
  endfunction

  // Orbit fields of a header against the timing commands sent
  function automatic void check_header(int number, logic [31:0] first, logic [31:0] second, longint at);
    bit missing = first[16];
    bit overwritten = first[17];
    bit suspect = first[18];
    int index = number;
    longint own_strobe;
    longint ninth_strobe;
    longint opened_latest = at - HEADER_LATENCY_MIN;
    longint opened_earliest = at - HEADER_LATENCY_MAX;
    longint start_of_data = -1;
    longint last_parity = -1;
    bit cleared_sure;
    bit cleared_maybe;

    check(first[28:19] == '0, $sformatf("header of frame %0d has bits 28:19 set: %08h", number, first));
    check(second[28:24] == '0, $sformatf("second header word of frame %0d has bits 28:24 set: %08h", number, second));
    if (missing || overwritten || suspect)
      orbit_flagged++;

    own_strobe = index < strobe_count ? strobe_cycle[index % MAX_STROBES] : 64'h7FFF_FFFF_FFFF;
    ninth_strobe = index + 8 < strobe_count ? strobe_cycle[(index + 8) % MAX_STROBES] : 64'h7FFF_FFFF_FFFF;

    // A frame opens on its strobe or on the first word of an enabled region
    for (int r = 0; r < REGIONS; r++)
      if (region_enable_shadow[r] && region_start_cycle[r][number % HISTORY] >= 0)
        if (start_of_data < 0 || region_start_cycle[r][number % HISTORY] < start_of_data)
          start_of_data = region_start_cycle[r][number % HISTORY];
    if (start_of_data >= at)
      start_of_data = -1;
    if (own_strobe > at && start_of_data >= 0)
      check(missing, $sformatf("frame %0d opened before its strobe without the missing flag", number));
    if (own_strobe > at && start_of_data < 0)
      fail($sformatf("frame %0d opened before its strobe and before any of its data", number));

    if (!missing)
      check(own_strobe <= opened_latest,
            $sformatf("frame %0d header without the missing flag, strobe at %0d, header at %0d", number, own_strobe, at));
    if (overwritten)
      check(ninth_strobe <= opened_latest,
            $sformatf("frame %0d marked overwritten, strobe %0d not yet sent", number, index + 8));
    if (!missing && !overwritten && own_strobe <= at)
      check(second[23:0] == strobe_orbit[index % MAX_STROBES][23:0],
            $sformatf("frame %0d orbit %0d, strobe %0d recorded %0d", number, second[23:0], index,
                      strobe_orbit[index % MAX_STROBES]));
    if (missing || overwritten)
      check(second[23:0] == 0, $sformatf("flagged frame %0d carries orbit %0d", number, second[23:0]));
    if (suspect)
      check(parity_cycle.size() > 0 && parity_cycle[0] < at,
            $sformatf("frame %0d marked suspect with no parity error before it", number));

    // Exact flags where the frame's opening time is bounded
    if (orbit_tight) begin
      if (own_strobe < opened_earliest)
        check(!missing, $sformatf("frame %0d marked missing, strobe %0d arrived at %0d", number, index, own_strobe));
      if (own_strobe > opened_latest && own_strobe != 64'h7FFF_FFFF_FFFF)
        check(missing, $sformatf("frame %0d not marked missing, strobe %0d came at %0d after it", number, index, own_strobe));
      if (!missing && ninth_strobe < opened_earliest)
        check(overwritten, $sformatf("frame %0d not marked overwritten", number));
      if (!missing && ninth_strobe > opened_latest)
        check(!overwritten, $sformatf("frame %0d marked overwritten", number));
      foreach (parity_cycle[k])
        if (parity_cycle[k] < opened_earliest)
          last_parity = parity_cycle[k];
      cleared_sure = 0;
      cleared_maybe = 0;
      foreach (orbit_reset_cycle[k]) begin
        if (orbit_reset_cycle[k] > last_parity && orbit_reset_cycle[k] < opened_earliest)
          cleared_sure = 1;
        if (orbit_reset_cycle[k] >= opened_earliest && orbit_reset_cycle[k] <= opened_latest)
          cleared_maybe = 1;
      end
      foreach (missing_cycle[k])
        if (missing_cycle[k] > last_parity && missing_cycle[k] < at)
          cleared_sure = 1;
      foreach (parity_cycle[k])
        if (parity_cycle[k] >= opened_earliest && parity_cycle[k] <= opened_latest)
          cleared_maybe = 1;
      // The header that reports a missing strobe may carry the suspect flag or not
      if (!cleared_maybe && !missing)
        check(suspect == (last_parity >= 0 && !cleared_sure),
              $sformatf("frame %0d suspect flag %0d, expected %0d", number, suspect, last_parity >= 0 && !cleared_sure));
    end

    // A missing strobe counts as received
    if (missing) begin
      missing_cycle.push_back(at);
      if (strobe_count == index) begin
        strobe_cycle[index % MAX_STROBES] = at;
        strobe_orbit[index % MAX_STROBES] = 0;
        strobe_count++;
      end else if (strobe_count > index && own_strobe > opened_earliest) begin
        // The strobe came while the frame opened: the design counts it as the next one
        for (int k = strobe_count; k > index; k--) begin
          strobe_cycle[k % MAX_STROBES] = strobe_cycle[(k - 1) % MAX_STROBES];
          strobe_orbit[k % MAX_STROBES] = strobe_orbit[(k - 1) % MAX_STROBES];
        end
        strobe_cycle[index % MAX_STROBES] = at;
        strobe_orbit[index % MAX_STROBES] = 0;
        strobe_count++;
      end
    end
  endfunction

  // Trailer flags against what the run can cause
  function automatic void check_trailer(int number, logic [31:0] second, longint header_at, longint at);
    bit parity_inside = 0;
    bit parity_near = 0;
    check(second[28:20] == '0, $sformatf("trailer of frame %0d has bits 28:20 set: %08h", number, second));
    if (!discards_allowed) begin
      check(!second[17], $sformatf("frame %0d trailer reports stale words", number));
      check(!second[18], $sformatf("frame %0d trailer reports late words", number));
    end
    if (second[16])
      throttled_frames++;
    if (second[16])
      check(throttle_seen, $sformatf("frame %0d trailer reports throttle that never showed at the ports", number));
    if (!links_were_busy)
      check(!second[16], $sformatf("frame %0d trailer reports throttle with the links free", number));
    foreach (parity_cycle[k]) begin
      if (parity_cycle[k] > header_at - HEADER_LATENCY_MIN && parity_cycle[k] < at - HEADER_LATENCY_MAX)
        parity_inside = 1;
      if (parity_cycle[k] >= header_at - HEADER_LATENCY_MAX - 2 && parity_cycle[k] <= at)
        parity_near = 1;
    end
    if (second[19])
      check(parity_near || !orbit_tight && parity_cycle.size() > 0,
            $sformatf("frame %0d trailer reports a parity error that was not sent while it was open", number));
    if (orbit_tight && parity_inside)
      check(second[19], $sformatf("frame %0d trailer misses the parity error sent while it was open", number));
    if (orbit_tight && !parity_near)
      check(!second[19], $sformatf("frame %0d trailer reports a parity error", number));
  endfunction

  // One region's section against the model's expectation
  function automatic void check_section(int number, int region);
    int mode;
    int offset;
    int length;
    int hits;
    int seen = section_count[region];
    logic [31:0] end_word = section[region][seen - 1];
    logic [31:0] want_end;
    logic [31:0] want [$];
    int cursor = 0;
    int dropped_hits = 0;
    int dropped_clusters = 0;
    int kept_hits = 0;
    bit matched;
    string where = $sformatf("frame %0d region %0d", number, region);

    if (number < case_frames) begin
      mode = section_mode(number, region);
      offset = section_offset(number, region);
      length = section_length(number, region);
      hits = section_hits(number, region);
      for (int k = 0; k < length; k++)
        want.push_back(expected[offset + k]);
    end else begin
      mode = region_enable_shadow[region] ? MODE_NORMAL : MODE_DISABLED;
      hits = 0;
      want.push_back({2'b01, region[3:0], 23'd0, number[2:0]});
      if (end_word[25])
        want[0][25] = 1'b1;
    end
    want_end = want[want.size() - 1];
    want.pop_back();

    clusters_sum[region] = 16'(clusters_sum[region] + end_word[10:3]) < clusters_sum[region] ? 16'hFFFF
                           : 16'(clusters_sum[region] + end_word[10:3]);
    dropped_sum[region] = 16'(dropped_sum[region] + end_word[18:11]) < dropped_sum[region] ? 16'hFFFF
                          : 16'(dropped_sum[region] + end_word[18:11]);
    if (end_word[23]) begin
      truncated_sections++;
      truncated_by_region[region]++;
    end
    if (end_word[24])
      disabled_sections++;
    if (end_word[25])
      resynchronized_sections++;

    if (mode == MODE_EITHER) begin
      if (end_word[24])
        in_flight_cut++;
      else
        in_flight_whole++;
    end

    // Check that only the first section after disabled ones is marked resynchronized
    if (end_word[25])
      check(after_disabled[region], $sformatf("%s: section marked resynchronized without a disabled section before it",
                                              where));
    else if (!end_word[24])
      check(!after_disabled[region], $sformatf("%s: first section after a disabled one not marked resynchronized",
                                               where));
    after_disabled[region] = end_word[24];

    // Disabled: a leading part of the clusters and a disabled region-end word
    if (mode == MODE_DISABLED || (mode == MODE_EITHER || mode == MODE_ENABLING) && end_word[24]) begin
      check(end_word[24], $sformatf("%s: region-end word %08h lacks the disabled bit", where, end_word));
      check(!end_word[25], $sformatf("%s: disabled section marked resynchronized", where));
      check(seen - 1 <= want.size(), $sformatf("%s: disabled section has %0d clusters, at most %0d expected", where, seen - 1, want.size()));
      for (int k = 0; k < seen - 1 && k < want.size(); k++)
        check(section[region][k] == want[k],
              $sformatf("%s: cluster %0d is %08h, expected %08h", where, k, section[region][k], want[k]));
      if (end_word[22:3] != '0)
        check(end_word[10:3] == seen - 1 && !end_word[23],
              $sformatf("%s: disabled region-end word %08h does not count its %0d clusters", where, end_word, seen - 1));
      return;
    end

    check(!end_word[24], $sformatf("%s: region-end word %08h marked disabled", where, end_word));
    if (mode == MODE_ENABLING)
      want_end[25] = end_word[25];

    // Normal: every expected cluster in order, or with drops accounted for
    for (int k = 0; k < want.size(); k++) begin
      if (cursor < seen - 1 && section[region][cursor] == want[k]) begin
        cursor++;
        kept_hits += 1 + popcount7(want[k][9:3]);
      end else begin
        dropped_clusters++;
        dropped_hits += 1 + popcount7(want[k][9:3]);
      end
    end
    matched = cursor == seen - 1;
    if (!matched) begin
      for (int k = 0; k < seen - 1; k++)
        if (k >= want.size() || section[region][k] != want[k]) begin
          fail($sformatf("%s: cluster %0d is %08h, expected %08h (%0d clusters seen, %0d expected)", where, k,
                         section[region][k], k < want.size() ? want[k] : 32'h0, seen - 1, want.size()));
          break;
        end
      return;
    end
    if (dropped_clusters > 0 && !drops_allowed)
      fail($sformatf("%s: %0d clusters missing", where, dropped_clusters));
    if (dropped_clusters > 0) begin
      want_end[23] = 1'b1;
      want_end[18:11] = dropped_hits > 255 ? 8'd255 : 8'(dropped_hits);
      want_end[10:3] = seen - 1 > 255 ? 8'd255 : 8'(seen - 1);
    end
    check(end_word == want_end, $sformatf("%s: region-end word %08h, expected %08h", where, end_word, want_end));

    // Every hit taken is in a cluster, a duplicate or a dropped hit
    if (end_word[22:19] < 15 && end_word[18:11] < 255)
      check(kept_hits + end_word[22:19] + end_word[18:11] == hits,
            $sformatf("%s: %0d hits in clusters, %0d duplicates, %0d dropped, %0d taken", where, kept_hits,
                      end_word[22:19], end_word[18:11], hits));
    if (number < case_frames && number < HISTORY && number + 1 <= region_frame[region])
      check(region_hits[region][number % HISTORY] == hits || region_frame[region] > number + HISTORY - 2,
            $sformatf("%s: %0d hits taken at the port, case has %0d", where, region_hits[region][number % HISTORY], hits));
  endfunction

  // Frame assembly from packet words
  function automatic void take_word(logic [31:0] word, longint at);
    int region;
    case (state)
      WAIT_HEADER: begin
        if (word[31:29] != 3'b100) begin
          fail($sformatf("word %08h outside a frame", word));
          return;
        end
        check(previous_idle, $sformatf("no idle word ahead of the header of frame %0d", word[15:0]));
        check(word[15:0] == 16'(next_frame), $sformatf("frame %0d follows frame %0d", word[15:0], next_frame - 1));
        frame_number = word[15:0];
        first_header = word;
        frame_header_cycle = at;
        header_cycle[frame_number % HISTORY] = at;
        header_word[frame_number % HISTORY] = word;
        open_enables = region_enable_shadow;
        reset_frame();
        word_count = 1;
        state = HEADER_SECOND;
      end
      HEADER_SECOND: begin
        word_count++;
        if (word[31:29] != 3'b101) begin
          fail($sformatf("frame %0d: second header word is %08h", frame_number, word));
          state = WAIT_HEADER;
          return;
        end
        header_orbit_word[frame_number % HISTORY] = word;
        check_header(frame_number, first_header, word, frame_header_cycle);
        state = BODY;
      end
      BODY: begin
        word_count++;
        if (word[31:30] == 2'b10) begin
          fail($sformatf("frame %0d: header word %08h inside the frame", frame_number, word));
          state = WAIT_HEADER;
          return;
        end
        if (word[31:30] == 2'b11) begin
          if (word[31:29] != 3'b110) begin
            fail($sformatf("frame %0d: second trailer word %08h without the first", frame_number, word));
            state = WAIT_HEADER;
            return;
          end
          check(ended == 16'hFFFF, $sformatf("frame %0d: trailer with sections %04h ended", frame_number, ended));
          check(word[28:16] == '0, $sformatf("frame %0d: trailer word %08h has bits 28:16 set", frame_number, word));
          check(word[15:0] == truncation,
                $sformatf("frame %0d: truncation mask %04h, sections give %04h", frame_number, word[15:0], truncation));
          first_trailer = word;
          trailer_cycle[frame_number % HISTORY] = at;
          state = TRAILER_SECOND;
          return;
        end
        region = word[29:26];
        check(word[2:0] == frame_number[2:0],
              $sformatf("frame %0d: word %08h carries frame bits %0d", frame_number, word, word[2:0]));
        if (ended[region]) begin
          fail($sformatf("frame %0d: word %08h of region %0d after its region-end word", frame_number, word, region));
          return;
        end
        if (!(leading_disabled && word[31:30] == 2'b01 && word[25:3] == 23'h20_0000 && !open_enables[region]))
          check_grant(region);
        if (section_count[region] < SECTION_WORDS)
          section[region][section_count[region]++] = word;
        if (word[31:30] == 2'b01) begin
          ended[region] = 1'b1;
          end_word_cycle[region] = at;
          if (word[23])
            truncation[region] = 1'b1;
          // Disabled words the frame builder writes lead, in region order
          if (leading_disabled && word[25:3] == 23'h20_0000 && section_count[region] == 1 && !open_enables[region]) begin
            check(region > last_disabled_region,
                  $sformatf("frame %0d: disabled word of region %0d after region %0d", frame_number, region, last_disabled_region));
            last_disabled_region = region;
          end else if (!(word[25:3] == 23'h20_0000 && section_count[region] == 1)) begin
            leading_disabled = 0;
          end
        end else begin
          cluster_words[region][frame_number % HISTORY]++;
          leading_disabled = 0;
        end
      end
      TRAILER_SECOND: begin
        word_count++;
        if (word[31:29] != 3'b111) begin
          fail($sformatf("frame %0d: second trailer word is %08h", frame_number, word));
          state = WAIT_HEADER;
          return;
        end
        check(word[15:0] == (word_count > 65535 ? 16'hFFFF : 16'(word_count)),
              $sformatf("frame %0d: word count %0d, frame has %0d words", frame_number, word[15:0], word_count));
        trailer_word[frame_number % HISTORY] = word;
        frame_words[frame_number % HISTORY] = word_count;
        check_trailer(frame_number, word, frame_header_cycle, at);
        for (int r = 0; r < REGIONS; r++)
          check_section(frame_number, r);
        frames_seen++;
        next_frame = frame_number + 1;
        if (verbose || frames_seen % progress_every == 0)
          note($sformatf("monitor: frame %0d checked, %0d words, %0d errors so far", frame_number, word_count, errors));
        state = WAIT_HEADER;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic [15:0] high;
    logic [15:0] low;
    int kind0;
    int kind1;

    // Idle words with negative running disparity while in reset
    if (!armed) begin
      since_reset = 0;
    end else if (!rst_n) begin
      check(link0_word == RESET_IDLE_WORD && link1_word == RESET_IDLE_WORD,
            $sformatf("links send %05h %05h during reset", link0_word, link1_word));
      running[0] = 0;
      running[1] = 0;
      leaving_reset[0] = 1;
      leaving_reset[1] = 1;
      since_reset = 0;
      reset_arbitration();
      after_disabled = '0;
      state = WAIT_HEADER;
      previous_idle = 1;
    end else begin
      // Take reset words after the release only until the first other word. From then on every
      // symbol is decoded with the running disparity that the one before left.
      if (since_reset < 16)
        since_reset++;
      if (link0_word != RESET_IDLE_WORD || since_reset >= 16)
        leaving_reset[0] = 0;
      if (link1_word != RESET_IDLE_WORD || since_reset >= 16)
        leaving_reset[1] = 0;
      if (leaving_reset[0])
        running[0] = 0;
      if (leaving_reset[1])
        running[1] = 0;
      kind0 = decode_word(0, link0_word, high);
      kind1 = decode_word(1, link1_word, low);
      if (kind0 == 1)
        link_data_words[0]++;
      if (kind1 == 1)
        link_data_words[1]++;
      if (kind0 != 2 && kind1 != 2) begin
        if (kind0 != kind1) begin
          fail($sformatf("links not bonded: %05h %05h", link0_word, link1_word));
        end else if (kind0 == 0) begin
          previous_idle = 1;
          idle_words++;
        end else begin
          check(busy_history[(cycle - 3) % 64] == 2'b00,
                $sformatf("packet word %04h%04h sent although busy was sampled high", high, low));
          data_words++;
          take_word({high, low}, cycle - 1);
          previous_idle = 0;
        end
      end
    end
  end

endmodule

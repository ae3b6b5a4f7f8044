// Montilla-RDO testbench runs

// Bounds that make the burst frame the peak for power
localparam real PEAK_OFFERED_MIN = 0.95;
localparam real PEAK_TAKEN_MIN = 0.95;
localparam real PEAK_READY_MIN = 0.95;
localparam real PEAK_FULL_MIN = 0.90;
localparam real PEAK_LINK_MIN = 0.80;

// Port activity by cycle, recorded over the workload
localparam int ACTIVITY_CYCLES = 40000;
bit [15:0] offered_at [ACTIVITY_CYCLES];
bit [15:0] taken_at [ACTIVITY_CYCLES];
bit [15:0] ready_at [ACTIVITY_CYCLES];
bit [15:0] full_at [ACTIVITY_CYCLES];
bit [15:0] cluster_word_at [ACTIVITY_CYCLES];
bit [1:0] link_data_at [ACTIVITY_CYCLES];
bit [1:0] busy_at [ACTIVITY_CYCLES];

// Open clusters of each region's current frame, as the matrix's hits give them
logic [15:0] open_base [REGIONS][rdo_pkg::WINDOW_DEPTH];
int open_count [REGIONS];
int model_frame [REGIONS];
int burst_opened [REGIONS];

// Apply the clustering rules to a hit that a region took
function automatic void window_take(int region, logic [15:0] address);
  // Absorb a hit at a base or inside an open cluster's hitmap
  for (int k = 0; k < open_count[region]; k++)
    if (address >= open_base[region][k] && int'(address) - int'(open_base[region][k]) <= 7)
      return;

  // Close the oldest cluster when the window is full, then open one
  if (open_count[region] == rdo_pkg::WINDOW_DEPTH) begin
    for (int k = 1; k < open_count[region]; k++)
      open_base[region][k - 1] = open_base[region][k];
    open_count[region]--;
  end
  open_base[region][open_count[region]] = address;
  open_count[region]++;
  if (model_frame[region] == 1)
    burst_opened[region]++;
endfunction

// Record the ports and the monitor's word counts in every cycle.
// Sample on the falling edge, where the port values are those of the coming rising edge and the monitor has
// taken the words of the last one, so link words count one cycle back.
task automatic record_activity();
  longint at;
  int link_words [2];
  int cluster_words [REGIONS];
  logic [15:0] address;
  forever begin
    @(negedge clk_core);
    at = cycle;

    // Count words the monitor took at the last rising edge
    for (int link = 0; link < 2; link++) begin
      if (u_monitor.link_data_words[link] > link_words[link] && at >= 1 && at <= ACTIVITY_CYCLES)
        link_data_at[at - 1][link] = 1'b1;
      link_words[link] = u_monitor.link_data_words[link];
    end
    for (int r = 0; r < REGIONS; r++) begin
      if (u_monitor.cluster_words[r][1] > cluster_words[r] && at >= 1 && at <= ACTIVITY_CYCLES)
        cluster_word_at[at - 1][r] = 1'b1;
      cluster_words[r] = u_monitor.cluster_words[r][1];
    end
    if (at >= ACTIVITY_CYCLES)
      continue;

    // Record the transfers of the coming edge
    busy_at[at] = {link1_busy, link0_busy};
    if (!rst_core_n) begin
      foreach (open_count[r]) begin
        open_count[r] = 0;
        model_frame[r] = 0;
        burst_opened[r] = 0;
      end
      continue;
    end
    for (int r = 0; r < REGIONS; r++) begin
      address = region_addr[16 * r +: 16];
      ready_at[at][r] = region_ready[r];
      offered_at[at][r] = region_valid[r] && !region_frame_end[r];
      taken_at[at][r] = region_valid[r] && !region_frame_end[r] && region_ready[r];
      // Drop a frame's clusters at its frame end, though the design closes them over the next cycles
      if (region_valid[r] && region_frame_end[r] && region_ready[r]) begin
        open_count[r] = 0;
        model_frame[r]++;
      end else if (taken_at[at][r])
        window_take(r, address);
      full_at[at][r] = open_count[r] == rdo_pkg::WINDOW_DEPTH;
    end
  end
endtask

// Check that the cycles from first to last hold the peak load, and report the figures
task automatic check_peak(longint first, longint last);
  int length = int'(last - first + 1);
  int offered;
  int taken;
  int ready;
  int full;
  int window_words;
  int link_words [2] = '{0, 0};
  int busy = 0;
  int packet_words = 0;
  real fraction [4];
  real lowest [4] = '{1.0, 1.0, 1.0, 1.0};
  int fewest_words = -1;

  check(first >= 0 && last < ACTIVITY_CYCLES && length > 0,
        $sformatf("peak window from cycle %0d to %0d lies outside the recording", first, last));
  if (first < 0 || last >= ACTIVITY_CYCLES || length <= 0)
    return;

  // Count both links over the window
  for (longint c = first; c <= last; c++) begin
    link_words[0] += link_data_at[c][0];
    link_words[1] += link_data_at[c][1];
    busy += busy_at[c] != 2'b00;
    packet_words += link_data_at[c][0];
  end

  // Count each region's intake, window and words at the links
  for (int r = 0; r < REGIONS; r++) begin
    offered = 0;
    taken = 0;
    ready = 0;
    full = 0;
    window_words = 0;
    for (longint c = first; c <= last; c++) begin
      offered += offered_at[c][r];
      taken += taken_at[c][r];
      ready += ready_at[c][r];
      full += full_at[c][r];
      window_words += cluster_word_at[c][r];
    end
    fraction[0] = real'(offered) / real'(length);
    fraction[1] = real'(taken) / real'(length);
    fraction[2] = real'(ready) / real'(length);
    fraction[3] = real'(full) / real'(length);
    foreach (fraction[k])
      if (fraction[k] < lowest[k])
        lowest[k] = fraction[k];
    if (fewest_words < 0 || window_words < fewest_words)
      fewest_words = window_words;
    note($sformatf("workload: region %0d offered %0.4f, taken %0.4f, ready %0.4f, window full %0.4f, %0d cluster words",
                   r, fraction[0], fraction[1], fraction[2], fraction[3], window_words));

    check(fraction[0] >= PEAK_OFFERED_MIN,
          $sformatf("region %0d offered a hit on %0.4f of the peak window, at least %0.2f needed", r, fraction[0],
                    PEAK_OFFERED_MIN));
    check(fraction[1] >= PEAK_TAKEN_MIN,
          $sformatf("region %0d took a hit on %0.4f of the peak window, at least %0.2f needed", r, fraction[1],
                    PEAK_TAKEN_MIN));
    check(fraction[2] >= PEAK_READY_MIN,
          $sformatf("region %0d ready on %0.4f of the peak window, at least %0.2f needed", r, fraction[2],
                    PEAK_READY_MIN));
    check(burst_opened[r] == section_length(1, r) - 1,
          $sformatf("region %0d: the window model opened %0d clusters in frame 1, the case has %0d", r,
                    burst_opened[r], section_length(1, r) - 1));
    check(fraction[3] >= PEAK_FULL_MIN,
          $sformatf("region %0d window full on %0.4f of the peak window, at least %0.2f needed", r, fraction[3],
                    PEAK_FULL_MIN));

    // Every FIFO is read in the window, and round robin gives each at least half an even share
    check(u_monitor.cluster_words[r][1] > 0 && u_monitor.cluster_words[r][1] == section_length(1, r) - 1,
          $sformatf("region %0d sent %0d cluster words in frame 1, the case has %0d", r, u_monitor.cluster_words[r][1],
                    section_length(1, r) - 1));
    check(window_words * 2 * REGIONS >= packet_words,
          $sformatf("region %0d sent %0d of the %0d words in the peak window", r, window_words, packet_words));
  end

  // Both links carry data through the window, and the bench holds busy low there
  check(busy == 0, $sformatf("link busy high on %0d cycles of the peak window", busy));
  for (int link = 0; link < 2; link++)
    check(real'(link_words[link]) / real'(length) >= PEAK_LINK_MIN,
          $sformatf("link %0d sent data on %0.4f of the peak window, at least %0.2f needed", link,
                    real'(link_words[link]) / real'(length), PEAK_LINK_MIN));

  note($sformatf("workload: peak window cycles %0d to %0d, %0d cycles, %0.1f ns", first, last, length,
                 real'(length) * core_period_ns));
  note($sformatf("workload: lowest region fractions of the window: offered %0.4f, taken %0.4f, ready %0.4f, window full %0.4f",
                 lowest[0], lowest[1], lowest[2], lowest[3]));
  note($sformatf("workload: fewest cluster words of a region in the window %0d of %0d", fewest_words, packet_words));
  note($sformatf("workload: data on link 0 %0.4f, link 1 %0.4f of the window, busy on %0d cycles",
                 real'(link_words[0]) / real'(length), real'(link_words[1]) / real'(length), busy));
endtask

// Peak load: every region offered a hit per cycle with full windows
task automatic run_workload();
  real rate;
  real slowest = 1.0;
  int slowest_region = 0;
  longint burst_start;
  longint burst_end = 0;
  watchdog_cycles = ACTIVITY_CYCLES;
  fork
    record_activity();
  join_none
  start_traffic("workload");
  pacer_interval = 10;
  pacer_lead = 3;
  finish_case();

  // Measure each region's intake over the burst frame
  for (int r = 0; r < REGIONS; r++) begin
    rate = real'(region_hits[r][1]) / real'(region_offered[r][1]);
    check(region_stalls[r][1] <= 1, $sformatf("region %0d lost %0d intake cycles in the burst", r, region_stalls[r][1]));
    if (rate < slowest) begin
      slowest = rate;
      slowest_region = r;
    end
  end
  note($sformatf("workload: slowest region %0d took %0d hits in %0d cycles offered", slowest_region,
                 region_hits[slowest_region][1], region_offered[slowest_region][1]));
  $display("FIGURE region_hit_rate %0.4f", slowest);

  // Report the burst as the window of peak activity
  burst_start = region_start_cycle[0][1];
  for (int r = 0; r < REGIONS; r++) begin
    if (region_start_cycle[r][1] < burst_start)
      burst_start = region_start_cycle[r][1];
    if (region_end_cycle[r][1] > burst_end)
      burst_end = region_end_cycle[r][1];
  end
  $display("FIGURE peak_start_ns %0d", longint'(real'(burst_start) * core_period_ns));
  $display("FIGURE peak_end_ns %0d", longint'(real'(burst_end) * core_period_ns));
  $display("FIGURE cycles %0d", cycle);
  check_peak(burst_start, burst_end);
  check_counters();
endtask

// A frame end may take a region's tag at most TAG_LEAD_LIMIT - 1 frames ahead of the open frame
localparam int TAG_LEAD_LIMIT = 120;
localparam int TAG_LEAD_STROBES = 130;

// Frame end to the first trailer word in three uncontended cases, each region's end word alone,
// then the tag-lead limit
task automatic run_latency();
  // Frames 5 to 20 of the case hold one region-end word each, and frame 21 is held for the tag lead
  localparam int SINGLE_END_FIRST = 5;
  localparam int TAG_LEAD_FRAME = SINGLE_END_FIRST + REGIONS;
  logic [15:0] data;
  longint last_end;
  int latency [3];
  int worst = 0;
  watchdog_cycles = 20000;
  start_traffic("latency");
  pacer_on = 0;

  strobe();
  wait_frames(1);

  // One region ends last with an empty window
  strobe();
  wait_paused(15, 1);
  cycles(150);
  regions_resume(16'h8000);
  wait_frames(2);
  latency[0] = int'(trailer_cycle[1] - region_end_cycle[15][1]);
  note($sformatf("latency: region-end word at the pins %0d cycles after its frame end",
                 end_word_cycle[15] - region_end_cycle[15][1]));
  check(end_word_cycle[15] - region_end_cycle[15][1] <= 12, "region-end word later than 12 cycles");

  // All sixteen end in the same cycle
  strobe();
  for (int r = 0; r < REGIONS; r++)
    wait_paused(r, 2);
  cycles(100);
  regions_resume(16'hFFFF);
  wait_frames(3);
  last_end = 0;
  for (int r = 0; r < REGIONS; r++) begin
    check(region_end_cycle[r][2] == region_end_cycle[0][2], $sformatf("region %0d ended frame 2 in another cycle", r));
    if (region_end_cycle[r][2] > last_end)
      last_end = region_end_cycle[r][2];
  end
  latency[1] = int'(trailer_cycle[2] - last_end);

  // The last region ends with a full window
  strobe();
  wait_paused(15, 3);
  cycles(150);
  regions_resume(16'h8000);
  wait_frames(4);
  latency[2] = int'(trailer_cycle[3] - region_end_cycle[15][3]);

  strobe();
  wait_frames(5);
  foreach (latency[k]) begin
    note($sformatf("latency: case %0d, %0d cycles from the last frame end to the trailer", k, latency[k]));
    check(latency[k] <= 32, $sformatf("latency case %0d is %0d cycles, the limit is 32", k, latency[k]));
    if (latency[k] > worst)
      worst = latency[k];
  end
  $display("FIGURE trailer_latency_cycles %0d", worst);
  cycles(100);
  check_counters();

  // Every region's end word alone
  region_end_latencies(SINGLE_END_FIRST);
  cycles(100);
  check_counters();

  // Region 0 holds the next frame open while the others send only frame ends
  wait_paused(0, 4);
  check(region_frame[0] == TAG_LEAD_FRAME && next_frame == TAG_LEAD_FRAME,
        $sformatf("region 0 holds frame %0d after frame %0d closed, the run expects frame %0d", region_frame[0],
                  next_frame - 1, TAG_LEAD_FRAME));
  for (int k = 0; k < TAG_LEAD_STROBES; k++)
    strobe();
  cycles(400);
  reg_read(REG_FRAME_NUMBER, data);
  check(data == 16'(TAG_LEAD_FRAME), $sformatf("frame %0d open while region 0 holds frame %0d", data, TAG_LEAD_FRAME));
  check(region_frame[0] == TAG_LEAD_FRAME, $sformatf("region 0 at frame %0d, expected %0d", region_frame[0],
                                                     TAG_LEAD_FRAME));
  for (int r = 1; r < REGIONS; r++) begin
    check(region_frame[r] == TAG_LEAD_FRAME + TAG_LEAD_LIMIT - 1,
          $sformatf("region %0d took frame ends up to frame %0d with frame %0d open, expected %0d", r, region_frame[r],
                    TAG_LEAD_FRAME, TAG_LEAD_FRAME + TAG_LEAD_LIMIT - 1));
    check(!region_ready[r], $sformatf("region %0d ready at the tag-lead limit", r));
  end
  note($sformatf("latency: regions 1 to 15 stopped at frame %0d with frame %0d open", region_frame[1], TAG_LEAD_FRAME));

  // Release the held frame and let the queued frames out
  regions_resume(16'h0001);
  wait_frames(frames_released, 20000);
  cycles(100);
  check_counters();
endtask

// Each region in turn ends a frame of its own last, with an empty window, after every other
// region's end word of that frame has left the link pins
task automatic region_end_latencies(int first_frame);
  // The budget of 11 cycles counts the two top pipeline stages of the longest streams. The streams of
  // u_group1 and u_group2 have one stage, so their regions' end words arrive one cycle earlier.
  localparam int REGION_END_LATENCY = 11;
  localparam int LONGEST_STREAM_STAGES = 2;
  int stream_stages [4] = '{2, 1, 1, 2};
  int frame;
  int waited;
  bit others_out;
  int measured;
  int wanted;
  for (int r = 0; r < REGIONS; r++) begin
    frame = first_frame + r;
    wanted = REGION_END_LATENCY - (LONGEST_STREAM_STAGES - stream_stages[r / 4]);
    strobe();
    wait_paused(r, frame);
    check(region_frame[r] == frame,
          $sformatf("region %0d paused in frame %0d, the run expects frame %0d", r, region_frame[r], frame));

    // Wait for the other sections of the frame to end at the pins
    waited = 0;
    do begin
      cycles(1);
      waited++;
      others_out = 1;
      for (int q = 0; q < REGIONS; q++)
        if (q != r && (region_frame[q] != frame + 1 || end_word_cycle[q] <= region_end_cycle[q][frame]))
          others_out = 0;
    end while (!others_out && waited < 400);
    check(others_out, $sformatf("frame %0d: the other regions' end words not out after %0d cycles", frame, waited));
    cycles(20);

    regions_resume(16'(1) << r);
    wait_frames(frame + 1, 400);
    measured = int'(end_word_cycle[r] - region_end_cycle[r][frame]);
    note($sformatf("latency: region %0d end word of frame %0d at the pins %0d cycles after its frame end", r, frame,
                   measured));
    check(measured == wanted,
          $sformatf("region %0d: region-end word at the pins %0d cycles after its frame end, expected %0d", r, measured,
                    wanted));
  end
endtask

// Link busy, one busy line, throttle and THROTTLE_SEEN, full FIFOs and the frame builder's room check
task automatic run_backpressure();
  logic [15:0] data;
  logic [15:0] status;
  int polls;
  int words_before;
  int truncated_before;
  watchdog_cycles = 120000;
  drops_allowed = 1;
  gap_percent = 20;
  gap_max = 3;
  start_traffic("backpressure");
  pacer_interval = 30;
  pacer_lead = 4;

  // Bursty busy on both lines
  busy_mode = BUSY_RANDOM;
  busy_percent = 8;
  busy_burst_max = 40;
  wait_frames(6);

  // One line busy stops both links
  for (int line = 0; line < 2; line++) begin
    busy_mode = line == 0 ? BUSY_LINK0 : BUSY_LINK1;
    cycles(6);
    words_before = data_words;
    cycles(300);
    check(data_words == words_before, $sformatf("%0d packet words sent with link %0d busy", data_words - words_before, line));
  end
  busy_mode = BUSY_FREE;
  wait_frames(10);

  // Clear THROTTLE_SEEN while throttle is clear
  reg_write(REG_STATUS, STATUS_THROTTLE_SEEN);
  reg_expect(REG_STATUS, 16'h0000, "THROTTLE_SEEN before the lowered thresholds", STATUS_THROTTLE_SEEN | 16'h0001);

  // Throttle at lowered thresholds
  reg_write(REG_THROTTLE_HIGH, 200);
  reg_write(REG_THROTTLE_LOW, 100);
  throttle_seen = 0;
  busy_mode = BUSY_BOTH;
  for (int k = 0; k < 3000 && !throttle_seen; k++)
    cycles(1);
  check(throttle_seen, "no throttle with the buffer above THROTTLE_HIGH");
  reg_expect(REG_STATUS, 16'h0001, "throttle bit while throttling", 16'h0001);
  reg_expect(REG_STATUS, STATUS_THROTTLE_SEEN, "THROTTLE_SEEN while throttling", STATUS_THROTTLE_SEEN);
  reg_read(REG_BUFFER_LEVEL, data);
  check(data > 200 && data <= 2048, $sformatf("buffer level %0d while throttling above 200", data));
  busy_mode = BUSY_FREE;
  cycles(400);
  reg_expect(REG_STATUS, 16'h0000, "throttle bit after the buffer drained", 16'h0001);
  reg_expect(REG_STATUS, STATUS_THROTTLE_SEEN, "THROTTLE_SEEN after throttle cleared", STATUS_THROTTLE_SEEN | 16'h0001);

  // Write STATUS with bit 5 zero, then one
  reg_read(REG_STATUS, status);
  reg_write(REG_STATUS, ~STATUS_THROTTLE_SEEN);
  reg_expect(REG_STATUS, status, "STATUS after a write with bit 5 zero");
  reg_write(REG_STATUS, 16'h0000);
  reg_expect(REG_STATUS, status, "STATUS after a write of zero");
  reg_write(REG_STATUS, STATUS_THROTTLE_SEEN);
  reg_expect(REG_STATUS, status & ~STATUS_THROTTLE_SEEN, "STATUS after a write of one to bit 5");

  // Clear THROTTLE_SEEN while throttle is set
  busy_mode = BUSY_BOTH;
  polls = 0;
  do begin
    reg_read(REG_STATUS, data);
    polls++;
  end while (!data[0] && polls < 200);
  check(data[0], $sformatf("no throttle bit in %0d reads with the links busy", polls));
  reg_write(REG_STATUS, STATUS_THROTTLE_SEEN);
  reg_expect(REG_STATUS, STATUS_THROTTLE_SEEN | 16'h0001, "THROTTLE_SEEN after a write of one while throttling",
             STATUS_THROTTLE_SEEN | 16'h0001);

  // A register port reset alone keeps THROTTLE_SEEN
  busy_mode = BUSY_FREE;
  cycles(400);
  apply_resets(0.0, REG_RESET_NS, 0.0);
  reg_expect(REG_STATUS, STATUS_THROTTLE_SEEN, "THROTTLE_SEEN after a register port reset",
             STATUS_THROTTLE_SEEN | 16'h0001);
  note($sformatf("backpressure: THROTTLE_SEEN writes done, STATUS %04h before them, throttle bit after %0d reads",
                 status, polls));

  // Reset thresholds, and a trailer that reports the throttle
  reg_write(REG_THROTTLE_HIGH, 1536);
  reg_write(REG_THROTTLE_LOW, 1024);
  wait_frames(14);
  check(throttled_frames > 0, "no trailer reports throttle");

  // Long busy with every FIFO full: drops, and no frame lost
  reg_write(REG_THROTTLE_HIGH, 2047);
  reg_write(REG_THROTTLE_LOW, 2047);
  wait (frames_released >= 20);
  truncated_before = truncated_sections;
  busy_mode = BUSY_BOTH;
  note($sformatf("backpressure: long busy from frame %0d, matrix at frame %0d", next_frame, frames_released));
  // The matrix runs on while the links stay busy
  pacer_lead = 1000;
  cycles(3500);
  reg_read(REG_FRAME_NUMBER, data);
  note($sformatf("backpressure: frame %0d open, region 0 at frame %0d", data, region_frame[0]));
  reg_read(REG_BUFFER_LEVEL, data);
  note($sformatf("backpressure: buffer level %0d after the long busy", data));
  check(data >= 1900 && data <= 2048, $sformatf("buffer level %0d after a long busy, expected it nearly full", data));
  busy_mode = BUSY_RANDOM;
  busy_percent = 3;
  pacer_lead = 4;
  finish_case(200000);
  busy_mode = BUSY_FREE;
  cycles(300);
  check(truncated_sections > truncated_before, "no truncated section after the FIFOs ran full");
  for (int r = 0; r < REGIONS; r++)
    check(truncated_by_region[r] > 0, $sformatf("region %0d never dropped a cluster under the long busy", r));
  note($sformatf("backpressure: %0d truncated sections", truncated_sections));
  reg_write(REG_THROTTLE_HIGH, 1536);
  reg_write(REG_THROTTLE_LOW, 1024);
  check_counters();

  // A core reset clears THROTTLE_SEEN, read in the first access after it
  reg_expect(REG_STATUS, STATUS_THROTTLE_SEEN, "THROTTLE_SEEN before a core reset", STATUS_THROTTLE_SEEN);
  fork
    reg_read(REG_STATUS, data);
    begin
      wait (reg_req);
      apply_resets(CORE_RESET_NS, 0.0, 0.0);
    end
  join
  check((data & STATUS_THROTTLE_SEEN) == 0,
        $sformatf("THROTTLE_SEEN after a core reset: register 0x09 reads 0x%04h in the first read, expected bit 5 zero",
                  data));
  note($sformatf("backpressure: STATUS %04h in the first read after a core reset", data));

  // Full FIFOs behind a held frame: the end of frame 1 fills them, the end of frame 2 waits for room
  start_traffic("full");
  pacer_on = 0;
  for (int n = 0; n < case_frames; n++)
    strobe();
  wait_paused(15, 1);
  cycles(800);
  note($sformatf("backpressure: region 0 took frame ends up to frame %0d behind the held frame", region_frame[0]));
  for (int r = 0; r < REGIONS - 1; r++) begin
    check(region_frame[r] >= 3, $sformatf("region %0d at frame %0d behind the held frame, expected 3 or more", r,
                                          region_frame[r]));
    check(!region_ready[r], $sformatf("region %0d ready with its FIFO full", r));
  end
  truncated_before = truncated_sections;
  regions_resume(16'h8000);
  finish_case(20000);
  for (int r = 0; r < REGIONS - 1; r++)
    check(truncated_by_region[r] > 0, $sformatf("region %0d dropped nothing with its FIFO full", r));
  note($sformatf("backpressure: %0d sections truncated behind the held frame", truncated_sections - truncated_before));
  check_counters();

  arbitration_rounds();
endtask

// Round robin under periodic and random busy patterns, with every requester loaded and with some empty.
// Each checked frame is queued whole in the region FIFOs while the frame before it is still open, and
// the packet buffer stays nearly full, so that grants follow the links' pattern.
task automatic wait_register(logic [7:0] addr, int at_least, string what, int limit = 20000);
  logic [15:0] data;
  longint started = cycle;
  reg_read(addr, data);
  while (data < at_least && cycle - started < limit)
    reg_read(addr, data);
  check(data >= at_least, $sformatf("%s: register 0x%02h reads %0d after %0d cycles, %0d expected", what, addr, data,
                                    cycle - started, at_least));
endtask

task automatic arbitration_pattern(int frame);
  int period = 2 + (frame - 1) / 2;
  if (period > 5) begin
    busy_mode = BUSY_RANDOM;
    busy_percent = 35;
    busy_burst_max = 4;
  end else begin
    busy_mode = BUSY_PERIODIC;
    busy_period = period;
    busy_length = period / 2;
  end
  note($sformatf("arbitration: frame %0d under %s", frame,
                 period > 5 ? "random busy" : $sformatf("busy %0d of every %0d cycles", period / 2, period)));
endtask

task automatic arbitration_rounds();
  localparam int FRAMES = 10;
  logic [15:0] data;
  watchdog_cycles = cycle + 60000;
  drops_allowed = 0;
  gap_percent = 0;
  start_traffic("arbitration");
  pacer_on = 0;
  reg_write(REG_THROTTLE_HIGH, 2047);
  reg_write(REG_THROTTLE_LOW, 2047);
  busy_mode = BUSY_BOTH;
  strobe();
  strobe();

  for (int frame = 1; frame <= FRAMES; frame++) begin
    // Queue the whole frame, then make sure that it has not opened yet
    for (int r = 0; r < REGIONS; r++)
      wait_paused(r, frame);
    cycles(64);
    reg_read(REG_FRAME_NUMBER, data);
    check(data < frame, $sformatf("arbitration: frame %0d open before all its words were queued", frame));
    arbitration_frame[frame] = data < frame;

    // Fill the packet buffer behind the busy links, then change the pattern as the frame opens
    if (frame == 1) begin
      wait_register(REG_BUFFER_LEVEL, 2000, "arbitration: packet buffer behind busy links");
    end else begin
      wait_register(REG_FRAME_NUMBER, frame, "arbitration: frame before the checked one");
    end
    arbitration_pattern(frame);

    // Queue the next frame while this one is merged
    if (frame < FRAMES) begin
      strobe();
      regions_resume(16'hFFFF);
    end
  end
  wait_register(REG_FRAME_NUMBER, FRAMES + 1, "arbitration: last checked frame");
  busy_mode = BUSY_FREE;
  finish_case(40000);

  // Every checked frame made choices at both arbiters
  for (int frame = 1; frame <= FRAMES; frame++) begin
    note($sformatf("arbitration: frame %0d, %0d group arbiter and %0d frame builder grants with another requester waiting",
                   frame, arbitration_region_choices[frame], arbitration_group_choices[frame]));
    check(arbitration_region_choices[frame] >= 100 && arbitration_group_choices[frame] >= 20,
          $sformatf("arbitration: frame %0d checked too few grants", frame));
  end
  check(arbitration_misses == 0, $sformatf("arbitration: %0d grants out of round robin", arbitration_misses));
  check_counters();
endtask

// Region enables: a dead region, words in flight, re-enable behind queued frames
task automatic run_enables();
  logic [15:0] stale_before;
  logic [15:0] late_before;
  int stale_expected = 0;
  int open_at_disable;
  watchdog_cycles = 100000;
  discards_allowed = 1;
  fork
    track_ports();
  join_none
  start_traffic("enables");
  pacer_interval = 30;
  pacer_lead = 4;

  // Region 5 goes silent in frame 3 and holds it open until disabled
  wait_paused(5, 50);
  cycles(300);
  check(next_frame <= 3, $sformatf("frame 3 closed without region 5, %0d frames out", next_frame));
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~16'h0020);
  regions_resume(16'h0020);
  wait_frames(4, 2000);

  // Region 9 disabled while its frame 8 words queue behind a busy link
  wait_paused(9, 91);
  busy_mode = BUSY_BOTH;
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~16'h0200);
  regions_resume(16'h0200);
  cycles(100);
  busy_mode = BUSY_FREE;
  wait_paused(9, 92);
  reg_write(REG_REGION_ENABLE, region_enable_shadow | 16'h0200);
  regions_resume(16'h0200);

  // Regions 0 to 3 disabled with clusters open in frame 20, then silent
  for (int r = 0; r < 4; r++)
    wait_paused(r, 200 + r);
  for (int r = 0; r < 4; r++)
    stale_expected += port_open[r];
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~16'h000F);
  regions_resume(16'h000F);
  for (int r = 0; r < 4; r++)
    wait_paused(r, 210 + r);
  note($sformatf("enables: regions 0 to 3 silent in frame 20 with %0d clusters open", stale_expected));

  // Region 12 disabled in mid-frame
  wait_paused(12, 120);
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~16'h1000);
  regions_resume(16'h1000);

  // Region 13 holds frame 83, 63 frames ahead of regions 0 to 3, then frame 84
  wait_paused(13, 130);
  wait_frames(83);
  cycles(100);
  reg_read(REG_STALE_WORDS, stale_before);
  reg_read(REG_LATE_WORDS, late_before);
  regions_resume(16'h2000);
  wait_paused(13, 131);
  wait_frames(84);
  cycles(200);
  check(next_frame == 84, $sformatf("frame %0d open, expected 84", next_frame));
  reg_expect(REG_STALE_WORDS, stale_before + 16'(stale_expected), "stale words after regions 0 to 3 fell 64 frames behind");
  reg_expect(REG_LATE_WORDS, late_before, "late words after regions 0 to 3 fell 64 frames behind");
  note($sformatf("enables: regions 0 to 3 realigned at frame 84, stale words %0d to %0d", stale_before,
                 stale_before + 16'(stale_expected)));

  // Release every frame first, so that none opens on the realigned regions' data before its strobe
  pacer_on = 0;
  while (frames_released < case_frames)
    strobe();

  // Regions 0 to 3 end three frames while disabled, then come back
  regions_resume(16'h000F);
  for (int r = 0; r < 4; r++)
    wait_paused(r, 220 + r);
  reg_write(REG_REGION_ENABLE, region_enable_shadow | 16'h000F);
  regions_resume(16'h000F);
  regions_resume(16'h2000);

  // Region 14 holds frame 101 while the others queue frames, then region 12 comes back in frame 104
  wait_paused(14, 1);
  wait_paused(12, 121);
  for (int k = 0; k < 2000 && next_frame < 101; k++)
    cycles(1);
  cycles(50);
  note($sformatf("enables: frame %0d next, regions at frame %0d", next_frame, region_frame[4]));
  check(next_frame == 101, $sformatf("frame %0d open, expected 101", next_frame));
  reg_write(REG_REGION_ENABLE, region_enable_shadow | 16'h1000);
  regions_resume(16'h1000);
  cycles(100);

  // Region 1 disabled with clusters open in the open frame, which it is not behind
  wait_paused(1, 230);
  open_at_disable = port_open[1];
  reg_read(REG_STALE_WORDS, stale_before);
  reg_read(REG_LATE_WORDS, late_before);
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~16'h0002);
  regions_resume(16'h0002);
  wait_paused(1, 231);
  cycles(200);
  reg_expect(REG_STALE_WORDS, stale_before, "stale words while disabled region 1 waits in the open frame");
  reg_expect(REG_LATE_WORDS, late_before, "late words while disabled region 1 keeps its clusters open");
  regions_resume(16'h0002);
  cycles(100);
  reg_expect(REG_LATE_WORDS, late_before + 16'(open_at_disable),
             $sformatf("late words after region 1 closed %0d clusters in a section already ended", open_at_disable));
  regions_resume(16'h4000);

  finish_case();
  check(resynchronized_sections == 6, $sformatf("%0d resynchronized sections, expected 6", resynchronized_sections));
  note($sformatf("enables: %0d sections in flight at a disable were cut, %0d came whole, %0d disabled sections",
                 in_flight_cut, in_flight_whole, disabled_sections));
  enable_in_burst();
  check_counters(0);
endtask

// Strobe pacing, overwritten, missing and corrupted strobes, combined commands
task automatic strobe_frame(logic [3:0] code = 4'b1001, bit release_frame = 1, int wait_cycles = 120);
  send_command(code, release_frame);
  cycles(wait_cycles);
endtask

task automatic run_strobes();
  logic [15:0] data;
  watchdog_cycles = 100000;
  orbit_tight = 1;
  start_traffic("strobes");
  pacer_on = 0;

  // Frames wait for their strobes
  for (int n = 0; n < 10; n++) begin
    if (n % 3 == 1)
      send_command(command_code(0, 1, 0), 0);
    strobe_frame();
    check(next_frame == n + 1, $sformatf("frame %0d not out after its strobe, %0d frames", n, next_frame));
  end

  // Every region disabled: frames still wait for their strobes
  for (int r = 0; r < REGIONS; r++)
    wait_paused(r, 100);
  reg_write(REG_REGION_ENABLE, 16'h0000);
  regions_resume(16'hFFFF);
  discards_allowed = 1;
  for (int n = 10; n < 20; n++) begin
    cycles(100);
    check(next_frame == n, $sformatf("frame %0d went out before its strobe", n));
    strobe_frame(4'b1001, 0, 100);
    check(next_frame == n + 1, $sformatf("frame %0d not out after its strobe", n));
    send_command(4'b0000, 1);
  end
  for (int r = 0; r < REGIONS; r++)
    wait_paused(r, 101);
  reg_write(REG_REGION_ENABLE, 16'hFFFF);
  regions_resume(16'hFFFF);
  for (int n = 20; n < 30; n++)
    strobe_frame();

  // Nine strobes while frame 30 stays open, with a corrupted command among them
  strobe_frame();
  wait_paused(0, 30);
  send_command(4'b0100, 0);
  for (int n = 31; n < 40; n++)
    strobe_frame(4'b1001, 1, 60);
  cycles(100);
  regions_resume(16'h0001);
  wait_frames(40, 2000);
  cycles(100);
  check(next_frame == 40, $sformatf("%0d frames after the held frame, expected 40", next_frame));
  check(header_word[31][17], "frame 31 not marked overwritten");

  // A missing strobe
  strobe_frame();
  strobe_frame();
  strobe_frame(4'b0000);
  check(header_word[42][16], "frame 42 not marked missing");
  for (int n = 43; n < 46; n++)
    strobe_frame();

  // A corrupted strobe, then a corrupted heartbeat until the next orbit reset
  strobe_frame(4'b0001);
  check(header_word[46][16], "frame 46 not marked missing after a corrupted strobe");
  for (int n = 47; n < 50; n++)
    strobe_frame();
  send_command(4'b0010, 0);
  for (int n = 50; n < 53; n++)
    strobe_frame();
  check(header_word[51][18], "frame 51 not marked suspect after a corrupted heartbeat");
  reg_expect(REG_STATUS, 16'h0002, "orbit suspect after a corrupted heartbeat", 16'h0002);
  send_command(command_code(0, 0, 1), 0);
  send_command(command_code(0, 1, 0), 0);
  for (int n = 53; n < 55; n++)
    strobe_frame();
  check(!header_word[53][18], "frame 53 still suspect after an orbit reset");

  // Combined commands: orbit reset wins, a strobe records the resulting orbit
  send_command(command_code(0, 1, 0), 0);
  strobe_frame(4'b0011);
  send_command(4'b0110, 0);
  send_command(command_code(0, 1, 0), 0);
  send_command(command_code(0, 1, 0), 0);
  strobe_frame(4'b0101);
  send_command(command_code(0, 1, 0), 0);
  strobe_frame(4'b1111);
  send_command(command_code(0, 1, 0), 0);
  strobe_frame();
  for (int n = 59; n < 64; n++)
    strobe_frame();
  wait_frames(64, 2000);
  check(header_word[56][15:0] == 56 && trailer_word[56][31:29] == 3'b111, "frame 56 not seen");
  check(header_word[57][15:0] == 57, "frame 57 not seen");
  reg_expect(REG_STATUS, 16'h0000, "orbit suspect after the orbit reset", 16'h0002);
  check_counters();

  long_lead();
endtask

// Lead of strobes over the open frame in the long burst
localparam int LEAD_MIDDLE = 33000;
localparam int LEAD_WRAP = 65536;
localparam int LEAD_FIRST_WRAPPED = 3;
localparam int LEAD_BURST = LEAD_WRAP + 8 + LEAD_FIRST_WRAPPED - 1;

// Strobes sent up to a cycle, from the bench's record
function automatic int strobes_by(longint at);
  int low = 0;
  int high = strobe_count;
  int middle;
  while (low < high) begin
    middle = (low + high) / 2;
    if (strobe_cycle[middle % MAX_STROBES] <= at)
      low = middle + 1;
    else
      high = middle;
  end
  return low;
endfunction

// Header words that a frame opened with a given lead must carry, with no parity error sent
function automatic logic [63:0] lead_header(int frame, int lead);
  logic [31:0] first = {3'b100, 10'd0, 1'b0, lead > 8, 1'b0, 16'(frame)};
  logic [31:0] second = {3'b101, 5'd0, lead > 8 ? 24'd0 : strobe_orbit[frame % MAX_STROBES][23:0]};
  return {first, second};
endfunction

task automatic check_lead_header(int frame, int lead, string what);
  logic [63:0] want = lead_header(frame, lead);
  logic [63:0] seen = {header_word[frame % HISTORY], header_orbit_word[frame % HISTORY]};
  note($sformatf("strobes: frame %0d opened %s, header %08h %08h", frame, what, seen[63:32], seen[31:0]));
  check(seen == want, $sformatf("frame %0d opened %s: header %08h %08h, expected %08h %08h", frame, what,
                                seen[63:32], seen[31:0], want[63:32], want[31:0]));
endtask

// Strobes far ahead of the open frame: frame 2 opens 33,000 or more behind, frames 3 to 10 open
// 65,536 + 8 down to 65,536 + 1 behind, all in one burst of a strobe a cycle
task automatic long_lead();
  int lead;
  int lead_high;
  longint released_at;
  bit [8:1] wrapped_met = '0;

  // Start empty frames from a core reset
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(8);
  for (int r = 0; r < REGIONS; r++)
    stimulus[32 + r] = 0;
  case_frames = 0;
  regions_restart();
  wait (region_ready == 16'hFFFF);

  // Open and close frame 0 on its strobe
  strobe();
  wait_frames(1, 2000);

  // Send the burst, ending frame 1 in its middle
  note($sformatf("strobes: %0d strobes, one a cycle", LEAD_BURST));
  fork
    command_burst(command_code(1, 0, 0), LEAD_BURST, 7);
    begin
      wait (strobe_count >= 2 + LEAD_MIDDLE);
      frames_released = 2;
    end
  join
  check(next_frame == 2, $sformatf("%0d frames out after the burst, expected 2", next_frame));

  // End frames 2 to 10 once the strobes are counted
  cycles(16);
  released_at = cycle;
  frames_released = LEAD_FIRST_WRAPPED + 8;
  wait_frames(frames_released, 4000);
  cycles(200);

  // Check frame 2, opened in the burst
  lead_high = strobes_by(header_cycle[2]) - 2;
  check(lead_high < LEAD_WRAP, $sformatf("frame 2 opened as late as %0d strobes behind", lead_high));
  check_lead_header(2, LEAD_MIDDLE, $sformatf("%0d to %0d strobes behind", LEAD_MIDDLE, lead_high));

  // Check the frames after the burst, each 65,536 + k behind
  for (int frame = LEAD_FIRST_WRAPPED; frame < frames_released; frame++) begin
    lead = strobe_count - frame;
    check(header_cycle[frame % HISTORY] > released_at, $sformatf("frame %0d opened before frame 2 ended", frame));
    if (lead > LEAD_WRAP && lead <= LEAD_WRAP + 8)
      wrapped_met[lead - LEAD_WRAP] = 1'b1;
    check_lead_header(frame, lead, $sformatf("%0d strobes behind, 65536 + %0d", lead, lead - LEAD_WRAP));
  end
  check(wrapped_met == '1, $sformatf("leads of 65536 + 1 to 8 met %08b", wrapped_met));
  check_counters(0);
endtask

// Reset values and access of every register
task automatic run_registers();
  logic [15:0] data;
  logic [7:0] unlisted [7] = '{8'h0F, 8'h30, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};
  logic [7:0] read_only [14] = '{REG_ID, REG_PARITY_ERRORS, REG_STALE_WORDS, REG_LATE_WORDS, REG_FRAME_NUMBER,
                                 REG_STATUS, REG_BUFFER_LEVEL, REG_ORBIT_FLAGGED, REG_STROBES, REG_ORBIT,
                                 REG_CLUSTERS, REG_CLUSTERS + 8'd15, REG_DROPPED, REG_DROPPED + 8'd15};
  watchdog_cycles = 80000;
  load_case("links");
  cycles(4);
  apply_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
  cycles(8);

  // Reset values
  reg_expect(REG_ID, 16'h52D0, "ID");
  reg_expect(REG_REGION_ENABLE, 16'hFFFF, "REGION_ENABLE reset");
  reg_expect(REG_THROTTLE_HIGH, 16'd1536, "THROTTLE_HIGH reset");
  reg_expect(REG_THROTTLE_LOW, 16'd1024, "THROTTLE_LOW reset");
  reg_expect(REG_CONTROL, 16'h0000, "CONTROL reset");
  for (int a = 5; a <= 13; a++)
    reg_expect(8'(a), 16'h0000, "status reset");
  reg_expect(REG_REVISION, expected_revision(), "REVISION");
  for (int a = 16; a < 48; a++)
    reg_expect(8'(a), 16'h0000, "region counter reset");
  foreach (unlisted[k])
    reg_expect(unlisted[k], 16'h0000, "unlisted address");
  note("registers: reset values read");

  // Read and write
  reg_write(REG_REGION_ENABLE, 16'h0000);
  reg_expect(REG_REGION_ENABLE, 16'h0000, "REGION_ENABLE");
  reg_write(REG_REGION_ENABLE, 16'hA5A5);
  reg_expect(REG_REGION_ENABLE, 16'hA5A5, "REGION_ENABLE");
  reg_write(REG_REGION_ENABLE, 16'h5A5A);
  reg_expect(REG_REGION_ENABLE, 16'h5A5A, "REGION_ENABLE");
  reg_write(REG_REGION_ENABLE, 16'hFFFF);
  reg_expect(REG_REGION_ENABLE, 16'hFFFF, "REGION_ENABLE");
  reg_write(REG_THROTTLE_HIGH, 16'hFFFF);
  reg_expect(REG_THROTTLE_HIGH, 16'h07FF, "THROTTLE_HIGH bits 10:0", 16'h07FF);
  reg_write(REG_THROTTLE_HIGH, 16'h0123);
  reg_expect(REG_THROTTLE_HIGH, 16'h0123, "THROTTLE_HIGH", 16'h07FF);
  reg_write(REG_THROTTLE_LOW, 16'hFFFF);
  reg_expect(REG_THROTTLE_LOW, 16'h07FF, "THROTTLE_LOW bits 10:0", 16'h07FF);
  reg_write(REG_THROTTLE_LOW, 16'h0456);
  reg_expect(REG_THROTTLE_LOW, 16'h0456, "THROTTLE_LOW", 16'h07FF);
  reg_write(REG_CONTROL, 16'hFFFF);
  reg_expect(REG_CONTROL, 16'h0001, "CONTROL bit 0", 16'h0001);
  reg_write(REG_CONTROL, 16'h0000);
  reg_expect(REG_CONTROL, 16'h0000, "CONTROL bit 0", 16'h0001);
  reg_write(REG_THROTTLE_HIGH, 16'd1536);
  reg_write(REG_THROTTLE_LOW, 16'd1024);
  foreach (read_only[k]) begin
    reg_read(read_only[k], data);
    reg_write(read_only[k], ~data);
    reg_expect(read_only[k], data, "read-only register after a write");
  end
  reg_write(REG_REVISION, ~expected_revision());
  reg_expect(REG_REVISION, expected_revision(), "REVISION after a write");
  foreach (unlisted[k]) begin
    reg_write(unlisted[k], 16'hFFFF);
    reg_expect(unlisted[k], 16'h0000, "unlisted address after a write");
  end
  note("registers: access checked");

  // Counters follow traffic, survive a register port reset and clear with a core reset
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(8);
  regions_restart();
  pacer_on = 1;
  pacer_interval = 30;
  finish_case();
  check_counters();
  check_link_coverage();
  reg_read(REG_STROBES, data);
  apply_resets(0.0, REG_RESET_NS, 0.0);
  reg_expect(REG_STROBES, data, "STROBES after a register port reset");
  reg_expect(REG_FRAME_NUMBER, 16'(next_frame), "FRAME_NUMBER after a register port reset");
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(8);
  reg_expect(REG_STROBES, 16'h0000, "STROBES after a core reset");
  reg_expect(REG_FRAME_NUMBER, 16'h0000, "FRAME_NUMBER after a core reset");
  reg_expect(REG_CLUSTERS + 8'd3, 16'h0000, "CLUSTERS 3 after a core reset");
  reg_expect(REG_REVISION, expected_revision(), "REVISION after a core reset");
endtask

// One reset pulse in clk_reg cycle offset of a register write
typedef enum int {RESET_CORE, RESET_REG, RESET_CORE_REG, RESET_ALL, RESET_TAP} reset_kind_t;

// clk_reg cycles from the request of a write to the port's return to idle, with a margin
localparam int TRANSFER_REG_CYCLES = 14;

task automatic reset_in_transfer(reset_kind_t kind, int offset, real step_ns);
  logic [15:0] before_high = 16'h0700 + 16'(offset);
  logic [15:0] marker_low = 16'h0100 + 16'(offset);
  logic [15:0] marker_high = 16'h0200 + 16'(offset);
  logic [15:0] data;
  bit core = kind inside {RESET_CORE, RESET_CORE_REG, RESET_ALL};
  bit port = kind inside {RESET_REG, RESET_CORE_REG, RESET_ALL};
  bit tap = kind inside {RESET_ALL, RESET_TAP};
  bit acknowledged;
  longint asserted;
  longint ack_cycle;
  string what = $sformatf("%s reset %0.1f ns into a write", kind.name(), offset * step_ns);

  reg_write(REG_THROTTLE_LOW, marker_low);
  reg_write(REG_THROTTLE_HIGH, before_high);
  fork
    reg_access(1, REG_THROTTLE_HIGH, marker_high, data, acknowledged);
    begin
      wait (reg_req);
      #(offset * step_ns);
      asserted = cycle;
      apply_resets(core ? CORE_RESET_NS : 0.0, port ? REG_RESET_NS : 0.0, tap ? TAP_RESET_NS : 0.0);
    end
  join

  // Access in the first cycle after release
  ack_cycle = register_command.ack_time;
  reg_read(REG_THROTTLE_HIGH, data);
  if (core && !port) begin
    // Acknowledged before the reset: performed then cleared, never repeated
    check(acknowledged, $sformatf("%s: the pending write was never acknowledged", what));
    if (ack_cycle < asserted)
      check(data == 16'd1536, $sformatf("%s: THROTTLE_HIGH reads 0x%04h, acknowledged at cycle %0d before the reset",
                                        what, data, ack_cycle));
    else
      check(data == 16'd1536 || data == marker_high, $sformatf("%s: THROTTLE_HIGH reads 0x%04h", what, data));
  end else if (core) begin
    check(data == 16'd1536 || data == marker_high, $sformatf("%s: THROTTLE_HIGH reads 0x%04h", what, data));
  end else if (port && !acknowledged) begin
    check(data == before_high || data == marker_high, $sformatf("%s: THROTTLE_HIGH reads 0x%04h", what, data));
  end else begin
    check(acknowledged, $sformatf("%s: write not acknowledged", what));
    check(data == marker_high, $sformatf("%s: THROTTLE_HIGH reads 0x%04h", what, data));
  end
  reg_expect(REG_THROTTLE_LOW, core ? 16'd1024 : marker_low, $sformatf("%s: THROTTLE_LOW", what));
  reg_expect(REG_ID, 16'h52D0, $sformatf("%s: ID", what));
endtask

// Core clock edges from the release of rst_core_n to the edge that raises region_ready: two
// synchronizer stages at the top, two re-timing stages in the partition and the ready register
localparam int READY_AFTER_RESET_EDGES = 5;

task automatic ready_after_reset(real phase_ns, output int edges, output logic [15:0] first_ready);
  #(phase_ns);
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  edges = 0;
  first_ready = '0;
  while (first_ready == '0 && edges < 40) begin
    @(posedge clk_core);
    edges++;
    @(negedge clk_core);
    first_ready = region_ready;
  end
endtask

task automatic run_resets();
  logic [15:0] data;
  logic [15:0] first_ready;
  bit acknowledged;
  int edges;
  reset_kind_t reset_kind;
  watchdog_cycles = 200000;
  load_case("traffic");

  // From the start state, every reset together at its minimum length, then an access at once
  fork
    apply_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
    begin
      wait (!rst_reg_n);
      wait (rst_reg_n);
      @(posedge clk_reg);
      reg_read(REG_ID, data);
      check(data == 16'h52D0, $sformatf("first access after the resets reads 0x%04h", data));
    end
  join
  note("resets: first access after all resets done");

  // Exact release of the region ports, from four phases of the core clock
  for (int step = 0; step < 4; step++) begin
    ready_after_reset(step * core_period_ns / 4.0, edges, first_ready);
    check(first_ready == 16'hFFFF, $sformatf("regions %04h ready at the first edge with any ready after a core reset",
                                             first_ready));
    check(edges == READY_AFTER_RESET_EDGES, $sformatf("region_ready rises at edge %0d after the core reset, expected %0d",
                                                      edges, READY_AFTER_RESET_EDGES));
  end
  note($sformatf("resets: region_ready rises at clk_core edge %0d after the release of rst_core_n", edges));

  // Exact release of the register port, then every release in capture mode
  check_register_release(3, "functional mode");
  check_capture_mode();

  // Each reset in each cycle of a register transfer, a core reset in each core cycle. The transfer lasts
  // a number of clk_reg cycles, so the core offsets that cover it grow as the core period shrinks.
  for (int kind = RESET_CORE; kind <= RESET_TAP; kind++) begin
    reset_kind = reset_kind_t'(kind);
    if (reset_kind == RESET_CORE)
      for (int offset = 0; offset < cycles_for(TRANSFER_REG_CYCLES * REG_PERIOD_NS); offset++)
        reset_in_transfer(reset_kind, offset, core_period_ns);
    else
      for (int offset = 0; offset < TRANSFER_REG_CYCLES; offset++)
        reset_in_transfer(reset_kind, offset, REG_PERIOD_NS);
    note($sformatf("resets: %s in every cycle of a write done, %0d errors", reset_kind.name(), errors));
  end

  // A port reset with the bus idle invents no access
  reg_write(REG_THROTTLE_HIGH, 16'h0321);
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(4);
  apply_resets(0.0, REG_RESET_NS, 0.0);
  reg_expect(REG_THROTTLE_HIGH, 16'd1536, "THROTTLE_HIGH after an idle port reset");

  // A core reset with a read pending: the access waits and returns the right data
  fork
    reg_read(REG_THROTTLE_LOW, data);
    begin
      wait (reg_req);
      apply_resets(CORE_RESET_NS, 0.0, 0.0);
    end
  join
  check(data == 16'd1024, $sformatf("read pending over a core reset returns 0x%04h", data));
  note("resets: register transfers done");

  // Resets in mid-traffic
  gap_percent = 10;
  regions_restart();
  pacer_on = 1;
  pacer_interval = 30;
  busy_mode = BUSY_RANDOM;
  busy_percent = 4;
  wait_frames(6);
  cycles(17);
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(6);
  regions_restart();
  wait_frames(5);
  note("resets: core reset in mid-traffic done");

  fork
    reg_access(0, REG_STROBES, 0, data, acknowledged);
    begin
      wait (reg_req);
      repeat (3)
        @(posedge clk_reg);
      apply_resets(0.0, REG_RESET_NS, 0.0);
    end
  join
  wait_frames(9);
  apply_resets(0.0, 0.0, TAP_RESET_NS);
  wait_frames(12);
  reg_expect(REG_ID, 16'h52D0, "ID after the port and TAP resets in mid-traffic");
  note("resets: port and TAP resets in mid-traffic done");

  cycles(5);
  apply_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
  cycles(6);
  regions_restart();
  reg_expect(REG_ID, 16'h52D0, "ID after all resets in mid-traffic");
  finish_case();
  busy_mode = BUSY_FREE;
  cycles(300);
  check_counters();

  // A core reset while region 0's FIFO drains a backlog through its SRAM, at a few offsets
  for (int pass = 0; pass < 3; pass++) begin
    start_traffic("drain");
    pacer_interval = 20;
    pacer_lead = 3;
    wait_paused(15, 1);
    wait_paused(0, 2);
    cycles(50);
    regions_resume(16'h8000);
    wait_frames(1, 4000);
    cycles(10 + 9 * pass);
    apply_resets(CORE_RESET_NS, 0.0, 0.0);
    cycles(8);
    regions_restart();
    wait_paused(15, 1);
    wait_paused(0, 2);
    regions_resume(16'h8001);
    finish_case(20000);
    check_counters();
  end
  note("resets: core resets while a FIFO drains done");
endtask

// TAP instructions and memory BIST
task automatic tap_bist_status(output logic [21:0] status);
  logic [3:0] captured;
  logic [63:0] out;
  tap_instruction(IR_MBIST_STATUS, captured);
  tap_data(22, 0, out);
  status = out[21:0];
endtask

task automatic run_tap();
  logic [3:0] captured;
  logic [63:0] out;
  logic [21:0] status;
  logic [15:0] data;
  longint started;
  int polls;
  watchdog_cycles = 200000;
  start_traffic("traffic");
  pacer_interval = 30;

  // IDCODE straight after the TAP reset, then through the instruction register
  tap_run(TAP_IDLE, 2, 0, out);
  tap_data(32, 0, out);
  check(out[31:0] == expected_idcode(), $sformatf("IDCODE after trst_n reads %08h, expected %08h", out[31:0],
                                                  expected_idcode()));
  tap_instruction(IR_BYPASS, captured);
  check(captured == 4'b0001, $sformatf("instruction register captures %04b", captured));
  tap_data(16, 16'hB5C3, out);
  check(out[15:0] == 16'h6B86, $sformatf("BYPASS shifts %04h out for B5C3", out[15:0]));
  tap_instruction(4'b0101, captured);
  tap_data(8, 8'hA7, out);
  check(out[7:0] == 8'h4E, $sformatf("unused instruction shifts %02h out for A7", out[7:0]));
  tap_reset_by_tms();
  tap_data(32, 0, out);
  check(out[31:0] == expected_idcode(), $sformatf("IDCODE after five TMS high reads %08h, expected %08h", out[31:0],
                                                  expected_idcode()));
  tap_instruction(IR_IDCODE, captured);
  tap_data(32, 0, out);
  check(out[31:0] == expected_idcode(), $sformatf("IDCODE instruction reads %08h, expected %08h", out[31:0],
                                                  expected_idcode()));
  note("tap: IDCODE and BYPASS done");

  // TMS walks toward Shift-DR while trst_n is low: the TAP must stay in Test-Logic-Reset and leave it with IDCODE
  fork
    apply_resets(0.0, 0.0, 12 * TCK_PERIOD_NS);
  join_none
  #(3 * TCK_PERIOD_NS);
  tap_run(TAP_WALK, 4, 64'b0010, out);
  wait (trst_n);
  tap_run(TAP_IDLE, 3, 0, out);
  tap_data(32, 0, out);
  check(out[31:0] == expected_idcode(), $sformatf("IDCODE after TMS moved during trst_n reads %08h, expected %08h",
                                                  out[31:0], expected_idcode()));

  // TAP resets during traffic never start BIST, with and without the BIST enable
  busy_mode = BUSY_RANDOM;
  busy_percent = 3;
  for (int k = 0; k < 4; k++) begin
    if (k == 2)
      reg_write(REG_CONTROL, 16'h0001);
    cycles(200 + 37 * k);
    apply_resets(0.0, 0.0, TAP_RESET_NS);
    cycles(100);
    reg_expect(REG_STATUS, 16'h0000, "BIST status after a TAP reset in traffic", 16'h001C);
  end
  reg_write(REG_CONTROL, 16'h0000);
  busy_mode = BUSY_FREE;

  // A start request with the BIST enable clear is ignored
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, 1, out);
  cycles(2000);
  reg_expect(REG_STATUS, 16'h0000, "BIST status after a start with CONTROL bit 0 clear", 16'h001C);
  tap_bist_status(status);
  check(!status[0], "BIST done after a start with CONTROL bit 0 clear");

  // Setting the enable under a request that is already high starts nothing
  reg_write(REG_CONTROL, 16'h0001);
  cycles(300);
  reg_expect(REG_STATUS, 16'h0000, "BIST status after the enable was set under a standing request", 16'h001C);
  reg_write(REG_CONTROL, 16'h0000);
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, 0, out);
  finish_case();
  check_counters();
  note("tap: ignored BIST start done");

  // A core reset stops a running BIST, and done reads zero
  reg_write(REG_CONTROL, 16'h0001);
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, 1, out);
  cycles(400);
  reg_expect(REG_STATUS, 16'h0004, "BIST running", 16'h001C);
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(20);
  tap_bist_status(status);
  check(!status[0], "BIST done after a core reset stopped it");
  reg_expect(REG_STATUS, 16'h0000, "BIST status after a core reset", 16'h001C);

  // BIST runs to the end through a TAP reset and passes
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, 0, out);
  reg_write(REG_CONTROL, 16'h0001);
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, 1, out);
  started = cycle;
  cycles(1000);
  apply_resets(0.0, 0.0, TAP_RESET_NS);
  polls = 0;
  do begin
    cycles(1000);
    tap_bist_status(status);
    polls++;
  end while (!status[0] && polls < 60);
  note($sformatf("tap: BIST done after about %0d cycles, status %06h", cycle - started, status));
  check(status[0], "BIST never finished");
  check(status[1], "BIST did not pass");
  check(status[21:2] == '0, $sformatf("BIST fail bits %05h", status[21:2]));
  reg_expect(REG_STATUS, 16'h0018, "BIST done and passed", 16'h001C);

  // Data taking again after a core reset
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(8);
  regions_restart();
  pacer_on = 1;
  wait_frames(8);
  pacer_on = 0;
  cycles(300);
endtask

// Clustering corners at one hit per cycle
task automatic run_window();
  // Frames of the window case whose first hit follows the frame end before it at once. In the
  // first two the window never fills, so their region ports must not lose an intake cycle.
  int straddling [8] = '{1, 2, 4, 5, 36, 37, 39, 40};
  int unfilled_frames = 2;
  int worst = 0;
  longint start_delay;
  watchdog_cycles = 60000;
  start_traffic("window");
  pacer_interval = 20;
  pacer_lead = 3;
  finish_case();

  // Check intake at every frame end. The case never fills a FIFO, throttles or runs ahead by the
  // tag lead, so ready may drop only where the write port is needed twice.
  for (int f = 1; f < case_frames; f++)
    for (int r = 0; r < REGIONS; r++) begin
      check(region_stalls[r][f] <= 1, $sformatf("region %0d lost %0d intake cycles after frame %0d ended",
                                                r, region_stalls[r][f], f - 1));
      if (region_stalls[r][f] > worst)
        worst = region_stalls[r][f];
    end
  note($sformatf("window: at most %0d lost intake cycles per frame end in %0d frames", worst, case_frames));

  // Check that the straddling frames met the clusters of the frame before while they drained
  foreach (straddling[k])
    for (int r = 0; r < REGIONS; r++) begin
      start_delay = region_start_cycle[r][straddling[k]] - region_end_cycle[r][straddling[k] - 1];
      check(start_delay >= 1 && start_delay <= 2,
            $sformatf("region %0d took its first hit of frame %0d %0d cycles after the frame end", r, straddling[k],
                      start_delay));
      if (k < unfilled_frames)
        check(region_stalls[r][straddling[k]] == 0,
              $sformatf("region %0d lost an intake cycle in frame %0d with a window that never fills", r,
                        straddling[k]));
    end
  check_counters();

  // One frame of more words than the trailer's word count holds
  watchdog_cycles = cycle + 120000;
  start_traffic("long");
  pacer_interval = 20;
  pacer_lead = 1;
  finish_case(110000);
  note($sformatf("window: long frame 0 has %0d words, its trailer counts %0d", frame_words[0], trailer_word[0][15:0]));
  check(frame_words[0] > 65535, $sformatf("long frame has only %0d words", frame_words[0]));
  check(trailer_word[0][31:29] == 3'b111 && trailer_word[0][15:0] == 16'hFFFF,
        $sformatf("long frame trailer %08h, expected the word count saturated at FFFF", trailer_word[0]));
  check_counters();
endtask

// Random gaps, busy bursts and strobe pacing
task automatic run_random();
  watchdog_cycles = 100000;
  gap_percent = 30;
  gap_max = 6;
  start_traffic("traffic");
  pacer_interval = 15 + seed % 40;
  pacer_lead = 2 + seed % 5;
  busy_mode = BUSY_RANDOM;
  busy_percent = 2 + seed % 6;
  busy_burst_max = 20 + seed % 60;
  finish_case();
  busy_mode = BUSY_FREE;
  cycles(300);
  check_counters();
endtask

`include "montilla_rdo_bist.svh"
`include "montilla_rdo_fill.svh"
`include "montilla_rdo_links.svh"

// Montilla-RDO testbench: fill run

localparam int FIFO_WORDS = 256;
localparam int LEAD_LIMIT = 120;
localparam int READY_RESET_EDGES = 6;

// The interface gives no cycle for the start of a frame's drain or for the ready that a double
// write drops, so the bench allows a few cycles of pipeline for each
localparam int DRAIN_START = 4;
localparam int DOUBLE_WRITE_CYCLES = 3;
localparam int REPORTS_PER_REGION = 3;
localparam int LATENCY_LIMIT = 12;

// Port state as the bench follows it from the transfers
bit ports_tracked = 0;
bit ready_checking = 0;
int since_release = 0;
int port_frame [REGIONS];
logic [15:0] port_base [REGIONS][rdo_pkg::WINDOW_DEPTH];
int port_open [REGIONS];
int frame_opens [REGIONS][HISTORY];
int delivered_before [REGIONS];
longint seen_end_word [REGIONS];
int drain_queue [REGIONS];
longint drain_from [REGIONS];
longint double_write_until [REGIONS];
int fill_level [REGIONS];
int predicted_dropped [REGIONS];
int ready_violations [REGIONS];
int end_latency [REGIONS];

function automatic void ports_clear();
  since_release = 0;
  for (int r = 0; r < REGIONS; r++) begin
    port_frame[r] = 0;
    port_open[r] = 0;
    frame_opens[r][0] = 0;
    delivered_before[r] = 0;
    seen_end_word[r] = end_word_cycle[r];
    drain_queue[r] = 0;
    drain_from[r] = 0;
    double_write_until[r] = -1;
    fill_level[r] = 0;
    predicted_dropped[r] = 0;
    ready_violations[r] = 0;
    end_latency[r] = -1;
  end
endfunction

// Upper bound on the words in the region's FIFO plus the region-end words it owes. Sections
// that the links have carried in full have left the FIFO. A cluster counts from the hit that
// opens it, and is written only while fewer than 255 words are held.
function automatic int words_held(int region);
  int level = 0;
  int first = next_frame > delivered_before[region] ? next_frame : delivered_before[region];
  if (first > port_frame[region])
    first = port_frame[region];
  for (int f = first; f <= port_frame[region]; f++) begin
    if (level + frame_opens[region][f % HISTORY] < FIFO_WORDS - 1)
      level += frame_opens[region][f % HISTORY];
    else if (level < FIFO_WORDS - 1)
      level = FIFO_WORDS - 1;
    if (f < port_frame[region])
      level++;
  end
  return level;
endfunction

// Apply the clustering rules to a hit and tell whether it opens a cluster
function automatic bit opens_cluster(int region, logic [15:0] address);
  for (int k = 0; k < port_open[region]; k++)
    if (address >= port_base[region][k] && int'(address) - int'(port_base[region][k]) <= 7)
      return 0;
  if (port_open[region] == rdo_pkg::WINDOW_DEPTH) begin
    for (int k = 1; k < port_open[region]; k++)
      port_base[region][k - 1] = port_base[region][k];
    port_open[region]--;
  end
  port_base[region][port_open[region]] = address;
  port_open[region]++;
  return 1;
endfunction

// Ready may be low only in the cycles that the interface lists. Throttle is left out, because
// the runs that check ready keep the links free, so the packet buffer never nears THROTTLE_HIGH.
function automatic bit ready_low_allowed(int region);
  if (!rst_core_n || since_release < READY_RESET_EDGES)
    return 1;
  if (fill_level[region] >= FIFO_WORDS)
    return 1;
  if (port_frame[region] + 1 - next_frame >= LEAD_LIMIT)
    return 1;
  return double_write_until[region] >= cycle;
endfunction

// Follow every region port on the falling edge, where the values are those of the coming rising edge
task automatic track_ports();
  bit crowded;
  if (ports_tracked)
    return;
  ports_tracked = 1;
  ports_clear();
  forever begin
    @(negedge clk_core);
    if (!rst_core_n) begin
      ports_clear();
      continue;
    end
    since_release++;

    for (int r = 0; r < REGIONS; r++) begin
      // Note sections that the links have carried in full
      if (end_word_cycle[r] != seen_end_word[r]) begin
        seen_end_word[r] = end_word_cycle[r];
        delivered_before[r] = next_frame + 1;
        if (next_frame == 0 && end_latency[r] < 0)
          end_latency[r] = int'(end_word_cycle[r] - region_end_cycle[r][0]);
      end

      // Check ready against the transfers up to the last edge
      if (ready_checking) begin
        fill_level[r] = words_held(r);
        if (!region_ready[r] && !ready_low_allowed(r)) begin
          ready_violations[r]++;
          if (ready_violations[r] <= REPORTS_PER_REGION)
            fail($sformatf("region %0d not ready in frame %0d with %0d FIFO words and end words owed", r,
                           port_frame[r], fill_level[r]));
        end
      end

      // Drain the closed clusters and region-end words one a cycle, unless the FIFO may be full
      if (drain_queue[r] > 0 && cycle >= drain_from[r] && fill_level[r] < FIFO_WORDS)
        drain_queue[r]--;

      // Take the transfer of the coming edge
      if (region_valid[r] && region_ready[r]) begin
        if (region_frame_end[r]) begin
          drain_queue[r] += port_open[r] + 1;
          drain_from[r] = cycle + DRAIN_START;
          port_open[r] = 0;
          port_frame[r]++;
          frame_opens[r][port_frame[r] % HISTORY] = 0;
        end else begin
          // A cluster opened in a full window while older words wait may need the write port twice
          crowded = port_open[r] + drain_queue[r] >= rdo_pkg::WINDOW_DEPTH && drain_queue[r] > 0;
          if (opens_cluster(r, region_addr[16 * r +: 16])) begin
            if (crowded)
              double_write_until[r] = cycle + DOUBLE_WRITE_CYCLES;
            if (ready_checking && fill_level[r] >= FIFO_WORDS - 1)
              predicted_dropped[r]++;
            frame_opens[r][port_frame[r] % HISTORY]++;
            if (ready_checking)
              fill_level[r] = words_held(r);
          end
        end
      end
    end
  end
endtask

// Wait until the links have carried the regions' sections of every frame before the given one
task automatic wait_delivered(logic [15:0] regions, int frame, int limit = 4000);
  int waited = 0;
  bit done = 0;
  while (!done && waited < limit) begin
    done = 1;
    for (int r = 0; r < REGIONS; r++)
      if (regions[r] && delivered_before[r] < frame)
        done = 0;
    @(posedge clk_core);
    waited++;
  end
  check(done, $sformatf("sections before frame %0d not all at the links after %0d cycles", frame, waited));
endtask

// Wait until every filled region offers a transfer that it can't take, and stays so
task automatic wait_stalled(logic [15:0] regions, int steady = 100, int limit = 6000);
  int quiet = 0;
  int waited = 0;
  bit stalled;
  while (quiet < steady && waited < limit) begin
    @(negedge clk_core);
    waited++;
    stalled = 1;
    for (int r = 0; r < REGIONS; r++)
      if (regions[r] && !(region_valid[r] && !region_ready[r]))
        stalled = 0;
    quiet = stalled ? quiet + 1 : 0;
  end
  check(quiet >= steady, $sformatf("filled regions not all stalled after %0d cycles", waited));
endtask

// One pass: the holder keeps frame 1 open while the other regions fill their FIFOs
task automatic fill_pass(string name, int holder, logic [15:0] by_ends, logic [15:0] by_window, bit stagger);
  logic [15:0] filled = by_ends | by_window;
  int violations = 0;

  start_traffic(name);
  pacer_on = 0;
  ready_checking = 1;

  // Frame 0, each region ending it alone where staggered
  strobe();
  wait_frames(1, 2000);
  if (stagger)
    for (int r = 0; r < REGIONS; r++) begin
      check(end_latency[r] >= 0 && end_latency[r] <= LATENCY_LIMIT,
            $sformatf("region %0d: region-end word at the pins %0d cycles after its frame end", r, end_latency[r]));
      if (r == 0 || r == REGIONS - 1)
        note($sformatf("%s: region %0d region-end word at the pins %0d cycles after its frame end", name, r,
                       end_latency[r]));
    end

  // Frame 1 held open, with the filled regions' sections already out
  strobe();
  wait_paused(holder, 2);
  for (int r = 0; r < REGIONS; r++)
    if (filled[r])
      wait_paused(r, 1);
  wait_delivered(filled, 2);
  while (frames_released < case_frames)
    strobe();
  note($sformatf("%s: region %0d holds frame 1, %0d frames released, filling regions %04h", name, holder,
                 frames_released, filled));

  // Fill and wait for every filled region to stop
  regions_resume(filled);
  wait_stalled(filled);
  for (int r = 0; r < REGIONS; r++) begin
    if (!filled[r])
      continue;
    if (by_ends[r])
      check(fill_level[r] == FIFO_WORDS, $sformatf("region %0d stopped with %0d of %0d FIFO words", r, fill_level[r],
                                                   FIFO_WORDS));
    else
      check(fill_level[r] >= FIFO_WORDS, $sformatf("region %0d stopped with %0d FIFO words and end words owed, short of %0d",
                                                   r, fill_level[r], FIFO_WORDS));
  end
  check(next_frame == 1, $sformatf("frame %0d open while region %0d holds frame 1", next_frame, holder));
  for (int r = 0; r < REGIONS; r++)
    if (filled[r] && (r < 4 || verbose))
      note($sformatf("%s: region %0d stopped in frame %0d with %0d FIFO words and end words owed", name, r,
                     region_frame[r], fill_level[r]));

  // Release the held frame and check every word against the model
  regions_resume(16'(1) << holder);
  finish_case(40000);
  check_counters();
  for (int r = 0; r < REGIONS; r++)
    if (by_ends[r])
      check(dropped_sum[r] == predicted_dropped[r],
            $sformatf("region %0d dropped %0d hits at the top of its FIFO, %0d expected", r, dropped_sum[r],
                      predicted_dropped[r]));
  foreach (ready_violations[r])
    violations += ready_violations[r];
  check(violations == 0, $sformatf("%s: ready low in %0d cycles that the interface does not allow", name, violations));
  note($sformatf("%s: done, %0d errors so far", name, errors));
endtask

// Three passes, so that every region fills once and group 0 fills both ways
task automatic run_fill();
  watchdog_cycles = 60000;
  drops_allowed = 1;
  fork
    track_ports();
  join_none
  fill_pass("fill_a", 15, 16'h0555, 16'h0AAA, 1);
  fill_pass("fill_b", 0, 16'hAAA0, 16'h5550, 0);
  fill_pass("fill_c", 12, 16'h000A, 16'h0005, 0);
endtask

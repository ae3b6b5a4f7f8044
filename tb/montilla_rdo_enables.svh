// Region enables set inside a burst of frame ends

localparam int BURST_FIRST = 8;
localparam int BURST_FRAMES = 72;
localparam logic [15:0] BURST_REGIONS = 16'h000F;

// A write to REGION_ENABLE reaches the regions within eight cycles of the core-side write
localparam int ENABLE_REACH = 8;

longint enable_request_cycle;

// Regions 0 to 3 come back while every region ends a frame in every cycle, so that some frame end
// is taken disabled with the enable set in the cycle after it
task automatic enable_in_burst();
  longint first_end;
  longint last_end;
  longint acknowledged;
  int resynchronized_before;
  int spread;

  // Read the last case's counters before the reset clears them
  check_counters(0);

  start_traffic("enable_burst");
  resynchronized_before = resynchronized_sections;

  // Disable regions 0 to 3 once frames 0 to 3 are out, then let them take frames 4 to 7 with hits
  for (int r = 0; r < 4; r++)
    wait_paused(r, 1);
  wait_frames(4, 4000);
  reg_write(REG_REGION_ENABLE, region_enable_shadow & ~BURST_REGIONS);
  regions_resume(BURST_REGIONS);

  // Release every frame of the burst while the regions wait at its start
  for (int r = 0; r < REGIONS; r++)
    wait_paused(r, 2);
  pacer_on = 0;
  while (frames_released < BURST_FIRST + BURST_FRAMES)
    strobe();
  note($sformatf("enables: burst of %0d frame ends from frame %0d, frame %0d open", BURST_FRAMES, BURST_FIRST,
                 next_frame));

  // Set the enables a few frame ends into the burst
  enable_request_cycle = -1;
  fork
    begin
      @(posedge reg_req);
      enable_request_cycle = cycle;
    end
  join_none
  regions_resume(16'hFFFF);
  cycles(12);
  reg_write(REG_REGION_ENABLE, region_enable_shadow | BURST_REGIONS);
  acknowledged = register_command.ack_time;
  pacer_on = 1;

  // Check that the write landed between frame ends of the burst
  for (int k = 0; k < 400 && region_frame[3] < BURST_FIRST + BURST_FRAMES; k++)
    cycles(1);
  for (int r = 0; r < 4; r++) begin
    check(region_frame[r] >= BURST_FIRST + BURST_FRAMES,
          $sformatf("enables: region %0d at frame %0d after the burst", r, region_frame[r]));
    first_end = region_end_cycle[r][BURST_FIRST % HISTORY];
    last_end = region_end_cycle[r][(BURST_FIRST + BURST_FRAMES - 1) % HISTORY];
    spread = int'(last_end - first_end);
    check(spread == BURST_FRAMES - 1,
          $sformatf("enables: region %0d took %0d frame ends in %0d cycles, expected one a cycle", r, BURST_FRAMES,
                    spread + 1));
    check(enable_request_cycle > first_end,
          $sformatf("enables: enable requested at cycle %0d, before region %0d's burst began at %0d", enable_request_cycle,
                    r, first_end));

    // Two frame ends must follow the enable's arrival: the disabled section's and the resynchronized one's
    check(last_end >= acknowledged + ENABLE_REACH + 2,
          $sformatf("enables: enable acknowledged at cycle %0d, region %0d's burst ended at %0d", acknowledged, r,
                    last_end));
  end
  note($sformatf("enables: burst frame ends in cycles %0d to %0d, enable requested at %0d and acknowledged at %0d",
                 region_end_cycle[0][BURST_FIRST % HISTORY],
                 region_end_cycle[0][(BURST_FIRST + BURST_FRAMES - 1) % HISTORY], enable_request_cycle, acknowledged));

  finish_case();
  check(resynchronized_sections - resynchronized_before == 4,
        $sformatf("enables: %0d resynchronized sections after the burst, expected 4",
                  resynchronized_sections - resynchronized_before));
endtask

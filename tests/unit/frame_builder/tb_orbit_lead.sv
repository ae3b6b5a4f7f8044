// Orbit table lead testbench

`timescale 1ns / 1ps

module tb_orbit_lead #(
  parameter int LEAD_W = 5
);

  localparam longint WIDEST = (longint'(1) << LEAD_W) - 1;
  localparam int ROUNDS = 3;
  localparam int MIXED_CYCLES = 4000;
  localparam int CLIMB_ATTEMPTS = 6;
  localparam longint SEGMENT_LIMIT = 200 * (WIDEST + 1) + 20000;
  localparam longint PROGRESS = 1 << 18;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;

  always #3.846 clk = ~clk;

  // Drop the reset after time zero, because a register clears on its reset's falling edge only
  logic rst_n = 1'b1;

  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  // Inputs as the frame builder drives them
  logic strobe = 1'b0;
  logic [23:0] strobe_orbit = '0;
  logic [15:0] frame_number = '0;
  logic count_missing = 1'b0;
  logic frame_advance = 1'b0;

  logic strobe_arrived;
  logic entry_overwritten;
  logic [23:0] frame_orbit;
  logic [15:0] strobe_count;
  logic suspect;

  orbit_table #(
    .LEAD_W(LEAD_W)
  ) u_orbit_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(1'b0),
    .parity_error(1'b0),
    .frame_number(frame_number),
    .count_missing(count_missing),
    .frame_advance(frame_advance),
    .strobe_arrived(strobe_arrived),
    .entry_overwritten(entry_overwritten),
    .frame_orbit(frame_orbit),
    .strobe_count(strobe_count),
    .suspect(suspect)
  );

  // Model with an unbounded lead
  longint strobes;
  longint frame;
  bit lost;
  logic [23:0] strobe_orbits [longint];

  // Step the frame number at the rising edge, as the builder's register does
  always @(posedge clk) begin
    frame_number <= 16'(frame);
  end

  // Stimulus settings
  int strobe_percent;
  int word_percent;
  int room_percent;
  int body_min;
  int body_max;
  bit cap_lead;
  bit overrun;

  // Frame phase
  typedef enum {
    CLOSED,
    BODY,
    TRAILER
  } phase_t;

  phase_t phase;
  int body_left;

  // Checker state and coverage
  longint cycle = 0;
  longint checks = 0;
  int errors = 0;
  bit opened_at [longint];
  longint openings = 0;
  longint missing_openings = 0;
  longint strobe_openings = 0;
  longint up_steps [longint];
  longint down_steps [longint];
  longint held_at_widest = 0;
  longint peak;
  bit clean_climb;
  int climb_errors;
  int climbs = 0;
  bit widest_opened;
  int lost_entries = 0;
  longint lost_frames = 0;
  longint lost_strobes = 0;
  int lost_resets = 0;
  int cleared_resets = 0;
  bit after_lost_reset = 1'b0;

  // Stop at the error limit, because a broken count fails again in every later cycle
  task automatic mismatch(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "orbit lead stopped after %0d errors", errors);
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Compare the outputs with the model, as they stand after the last rising edge
  task automatic check_outputs();
    longint lead;
    bit arrived_expected;
    bit overwritten_expected;
    string state;

    lead = strobes - frame;
    state = "";
    if (lost) begin
      state = " (lost)";
    end
    arrived_expected = lost || lead > 0;
    overwritten_expected = lost || lead > 8;

    checks++;
    if (strobe_arrived !== arrived_expected || entry_overwritten !== overwritten_expected) begin
      mismatch($sformatf("frame %0d, lead %0d%s: strobe_arrived %b entry_overwritten %b, expected %b %b", frame, lead,
                         state, strobe_arrived, entry_overwritten, arrived_expected, overwritten_expected));
    end

    if (!lost && lead > 0 && lead <= 8 && strobe_orbits.exists(frame)) begin
      checks++;
      if (frame_orbit !== strobe_orbits[frame]) begin
        mismatch($sformatf("frame %0d, lead %0d: frame_orbit %06h, expected %06h", frame, lead, frame_orbit,
                           strobe_orbits[frame]));
      end
    end

    checks++;
    if (strobe_count !== 16'(strobes)) begin
      mismatch($sformatf("strobe_count %0d, expected %0d", strobe_count, 16'(strobes)));
    end
  endtask

  // Choose the next cycle's inputs and move the model past the rising edge that takes them
  task automatic drive_inputs();
    longint lead;
    bit advancing;
    bit opening;
    bit room;
    bit send;
    bit missing;
    logic [23:0] orbit;

    lead = strobes - frame;
    advancing = (phase == TRAILER);

    // Open a closed frame on its strobe or on its first word
    opening = 1'b0;
    room = 1'b0;
    if (phase == CLOSED) begin
      room = chance(room_percent);
      opening = (strobe_arrived || chance(word_percent)) && room;
    end

    // Pick a strobe, keeping the lead within the widest unless an overrun is wanted
    send = chance(strobe_percent);
    if (cap_lead && !advancing && lead >= WIDEST) begin
      send = 1'b0;
    end
    if (overrun && !lost && !advancing && lead == WIDEST) begin
      send = 1'b1;
    end
    missing = opening && !strobe_arrived && !send;
    orbit = 24'($urandom());

    // Record the opening
    if (opening) begin
      openings++;
      if (!lost && lead >= 0 && lead <= WIDEST) begin
        opened_at[lead] = 1'b1;
        if (lead == WIDEST) begin
          widest_opened = 1'b1;
        end
      end
      if (missing) begin
        missing_openings++;
        if (after_lost_reset) begin
          cleared_resets++;
          after_lost_reset = 1'b0;
          $display("cycle %0d: frame %0d opened with its strobe missing after the reset in the lost state", cycle,
                   frame);
        end
      end else if (send && !strobe_arrived) begin
        strobe_openings++;
      end
      if (lost) begin
        lost_frames++;
      end
    end else if (phase == CLOSED && lost && room) begin
      mismatch($sformatf("frame %0d held closed in the lost state", frame));
    end
    if (send && advancing && lead == WIDEST && !lost) begin
      held_at_widest++;
    end

    // Move the model
    if (missing) begin
      strobes = frame + 1;
    end
    if (send) begin
      if (!lost && !advancing && lead == WIDEST) begin
        lost = 1'b1;
        lost_entries++;
        $display("cycle %0d: strobe %0d beyond the widest lead %0d at frame %0d, lost state", cycle, strobes,
                 WIDEST, frame);
      end
      if (lost) begin
        lost_strobes++;
      end
      strobe_orbits[strobes] = orbit;
      strobes++;
    end
    if (advancing) begin
      if (strobe_orbits.exists(frame)) begin
        strobe_orbits.delete(frame);
      end
      frame++;
    end

    // Count the steps of the lead, and each climb from zero to the widest and back
    if (!lost && strobes - frame != lead) begin
      if (strobes - frame > lead) begin
        up_steps[strobes - frame] = up_steps.exists(strobes - frame) ? up_steps[strobes - frame] + 1 : 1;
      end else begin
        down_steps[strobes - frame] = down_steps.exists(strobes - frame) ? down_steps[strobes - frame] + 1 : 1;
      end
    end
    if (lost) begin
      clean_climb = 1'b0;
    end else if (strobes - frame > peak) begin
      if (peak == 0) begin
        climb_errors = errors;
      end
      peak = strobes - frame;
    end else if (strobes - frame == 0 && peak > 0) begin
      if (clean_climb && peak == WIDEST) begin
        climbs++;
        $display("cycle %0d: lead climbed from 0 to %0d and fell back to 0 at frame %0d with %0d errors", cycle,
                 WIDEST, frame, errors - climb_errors);
      end
      peak = 0;
    end

    // Step the frame
    case (phase)
      CLOSED: begin
        if (opening) begin
          phase = BODY;
          body_left = $urandom_range(body_max, body_min);
        end
      end
      BODY: begin
        body_left--;
        if (body_left == 0) begin
          phase = TRAILER;
        end
      end
      default: begin
        phase = CLOSED;
      end
    endcase

    strobe = send;
    strobe_orbit = orbit;
    count_missing = missing;
    frame_advance = advancing;
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
    drive_inputs();
    if (cycle % PROGRESS == 0) begin
      $display("cycle %0d: frame %0d, lead %0d, %0d checks, %0d errors", cycle, frame, strobes - frame, checks, errors);
    end
  endtask

  // Hold the core reset for three cycles and start the model again
  task automatic core_reset();
    @(negedge clk);
    if (lost) begin
      lost_resets++;
      after_lost_reset = 1'b1;
      $display("cycle %0d: core reset in the lost state at frame %0d", cycle, frame);
    end
    rst_n = 1'b0;
    strobe = 1'b0;
    count_missing = 1'b0;
    frame_advance = 1'b0;
    strobes = 0;
    frame = 0;
    lost = 1'b0;
    strobe_orbits.delete();
    phase = CLOSED;
    peak = 0;
    clean_climb = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic settings(input int strobes_in_100, input int shortest, input int longest, input int words_in_100,
                          input int room_in_100);
    strobe_percent = strobes_in_100;
    body_min = shortest;
    body_max = longest;
    word_percent = words_in_100;
    room_percent = room_in_100;
  endtask

  task automatic time_out(input longint start, input string segment);
    if (cycle - start >= SEGMENT_LIMIT) begin
      mismatch($sformatf("%s unfinished after %0d cycles", segment, SEGMENT_LIMIT));
    end
  endtask

  // Wander near a lead of zero, with missing strobes and strobes in the opening cycle
  task automatic mixed(input int cycles);
    settings($urandom_range(13, 6), 2, 8, $urandom_range(70, 20), $urandom_range(100, 70));
    cap_lead = 1'b1;
    overrun = 1'b0;
    $display("cycle %0d: mixed traffic for %0d cycles, strobes %0d%%, first words %0d%%", cycle, cycles,
             strobe_percent, word_percent);
    repeat (cycles) begin
      step();
    end
  endtask

  // Climb to the widest lead until a frame opens there
  task automatic climb();
    longint start;
    settings($urandom_range(90, 50), $urandom_range(12, 6), $urandom_range(40, 14), 50, $urandom_range(100, 60));
    cap_lead = 1'b1;
    overrun = 1'b0;
    widest_opened = 1'b0;
    $display("cycle %0d: climb to lead %0d, strobes %0d%%, frames of %0d to %0d cycles", cycle, WIDEST,
             strobe_percent, body_min + 2, body_max + 2);
    start = cycle;
    while (!widest_opened && cycle - start < SEGMENT_LIMIT) begin
      step();
    end
    time_out(start, "climb");
  endtask

  // Fall back to a lead of zero and open a frame there
  task automatic drain();
    longint start;
    int climbs_before;
    settings($urandom_range(5, 0), 2, $urandom_range(8, 2), 40, $urandom_range(100, 80));
    $display("cycle %0d: drain from lead %0d, strobes %0d%%, frames of 4 to %0d cycles", cycle, strobes - frame,
             strobe_percent, body_max + 2);
    climbs_before = climbs;
    start = cycle;
    while (climbs == climbs_before && cycle - start < SEGMENT_LIMIT) begin
      step();
    end
    time_out(start, "drain");
  endtask

  // Run frames in the lost state, with strobes, without them for longer than the widest lead, and with them again
  task automatic lose();
    longint start;
    longint last_frame;

    climb();
    overrun = 1'b1;
    start = cycle;
    while (!lost && cycle - start < SEGMENT_LIMIT) begin
      step();
    end
    time_out(start, "overrun");

    overrun = 1'b0;
    cap_lead = 1'b0;
    settings($urandom_range(60, 20), 2, 8, 30, 100);
    $display("cycle %0d: lost state, strobes %0d%%", cycle, strobe_percent);
    last_frame = frame + 24;
    while (frame < last_frame) begin
      step();
    end

    settings(0, 2, 8, 30, 100);
    $display("cycle %0d: lost state, no strobes for %0d frames", cycle, WIDEST + 16);
    last_frame = frame + WIDEST + 16;
    while (frame < last_frame) begin
      step();
    end

    settings(90, 10, 30, 30, 100);
    $display("cycle %0d: lost state, strobes %0d%%", cycle, strobe_percent);
    last_frame = frame + 24;
    while (frame < last_frame) begin
      step();
    end
  endtask

  function automatic longint steps_to(input bit up, input longint lead);
    if (up) begin
      return up_steps.exists(lead) ? up_steps[lead] : 0;
    end
    return down_steps.exists(lead) ? down_steps[lead] : 0;
  endfunction

  initial begin
    int unopened;

    $display("orbit lead: LEAD_W %0d, widest lead %0d, %0d rounds", LEAD_W, WIDEST, ROUNDS);
    for (int round = 1; round <= ROUNDS; round++) begin
      $display("orbit lead: round %0d", round);
      core_reset();
      mixed(MIXED_CYCLES);
      for (int attempt = 0; attempt < CLIMB_ATTEMPTS && (attempt == 0 || opened_at.num() < WIDEST + 1);
           attempt++) begin
        climb();
        drain();
      end
      mixed(MIXED_CYCLES / 4);
      lose();
    end

    // Leave the lost state by a core reset and run normally again
    $display("orbit lead: closing round");
    core_reset();
    mixed(MIXED_CYCLES);
    climb();
    drain();

    // Report what was reached
    unopened = 0;
    for (longint lead = 0; lead <= WIDEST; lead++) begin
      if (!opened_at.exists(lead)) begin
        unopened++;
      end
    end
    $display("orbit lead: %0d frames opened, %0d with the strobe missing, %0d on a strobe in the opening cycle",
             openings, missing_openings, strobe_openings);
    $display("orbit lead: frames opened at %0d of the %0d leads from 0 to %0d", WIDEST + 1 - unopened, WIDEST + 1,
             WIDEST);
    $display("orbit lead: %0d climbs from 0 to %0d and back, %0d strobes with a frame advance at lead %0d", climbs,
             WIDEST, held_at_widest, WIDEST);
    $display("orbit lead: steps up to leads 1, 8, 9 and %0d: %0d, %0d, %0d, %0d", WIDEST, steps_to(1, 1),
             steps_to(1, 8), steps_to(1, 9), steps_to(1, WIDEST));
    $display("orbit lead: steps down to leads 9, 8, 1 and 0: %0d, %0d, %0d, %0d", steps_to(0, 9), steps_to(0, 8),
             steps_to(0, 1), steps_to(0, 0));
    $display("orbit lead: %0d lost states, %0d frames opened back to back in them, %0d strobes beyond", lost_entries,
             lost_frames, lost_strobes);
    $display("orbit lead: %0d core resets in the lost state, %0d followed by a frame with its strobe missing",
             lost_resets, cleared_resets);

    if (unopened != 0) begin
      mismatch($sformatf("%0d leads never seen at a frame opening", unopened));
    end
    if (climbs < ROUNDS) begin
      mismatch($sformatf("%0d climbs to the widest lead and back, expected at least %0d", climbs, ROUNDS));
    end
    if (lost_entries != ROUNDS || lost_resets != ROUNDS || cleared_resets != ROUNDS) begin
      mismatch($sformatf("%0d lost states, %0d resets in them and %0d cleared, expected %0d each", lost_entries,
                         lost_resets, cleared_resets, ROUNDS));
    end

    $display("orbit lead: %0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (errors != 0) begin
      $fatal(1, "orbit lead failed with %0d errors", errors);
    end
    $finish;
  end

endmodule

// Montilla-RDO testbench: link symbols and reset releases

// Link symbol coverage
task automatic check_link_coverage();
  int missing;
  int first_missing;
  int errors_before = errors;
  string sign;
  for (int link = 0; link < 2; link++) begin
    for (int disparity = 0; disparity < 2; disparity++) begin
      sign = disparity ? "positive" : "negative";
      missing = u_monitor.data_missing(link, disparity, first_missing);
      check(missing == 0, $sformatf("link %0d never sent %0d data bytes at %s running disparity, the first 0x%02h",
                                    link, missing, sign, first_missing));
      check(u_monitor.control_sent[link][0][disparity][8'hBC],
            $sformatf("link %0d never sent K28.5 at %s running disparity", link, sign));
    end
    note($sformatf("links: link %0d sent %0d byte values in its first symbol and %0d in its second", link,
                   u_monitor.position_values(link, 0), u_monitor.position_values(link, 1)));
  end
  if (errors == errors_before)
    note("links: every data byte and K28.5 sent at both running disparities on both links");
endtask

// clk_reg edges since time zero. The clk_reg and clk_core edges repeat their pattern every
// four clk_reg edges (13 clk_core edges at 7.692 ns, 15 at 6.667 ns), so the count modulo 4 gives the
// phase. At a period that doesn't divide 100 ns the latency moves between phases, which are then skipped.
longint reg_clock_edges = 0;

always @(posedge clk_reg)
  reg_clock_edges <= reg_clock_edges + 1;

// Wait for the next clk_reg edge and return its number, sampled just after it
task automatic next_reg_edge(output longint number);
  @(posedge clk_reg);
  #1;
  number = reg_clock_edges;
endtask

// Drive a read of ID on the register port pins, without the port model, which drops its
// request in a port reset
task automatic pin_request(bit request);
  u_register.reg_we = 1'b0;
  u_register.reg_addr = REG_ID;
  u_register.reg_wdata = 16'h0000;
  u_register.reg_req = request;
endtask

task automatic wait_ack(bit level, longint from, output longint edge_number);
  edge_number = from;
  while (reg_ack !== level && edge_number < from + 100)
    next_reg_edge(edge_number);
  check(reg_ack === level, $sformatf("reg_ack not %0d within 100 clk_reg edges", level));
  if (level)
    check(reg_rdata == 16'h52D0, $sformatf("ID reads 0x%04h", reg_rdata));
endtask

task automatic finish_pin_access(longint from);
  longint edge_number;
  pin_request(1'b0);
  wait_ack(1'b0, from, edge_number);
  repeat (2)
    next_reg_edge(edge_number);
endtask

// Edges from the edge that samples a request to the edge that raises reg_ack, in steady state
task automatic access_latency(int phase, output int latency);
  longint edge_number;
  longint sampled;
  longint acknowledged;
  wait (!register_command.busy);
  do
    next_reg_edge(edge_number);
  while ((edge_number + 1) % 4 != phase);
  pin_request(1'b1);
  sampled = edge_number + 1;
  wait_ack(1'b1, edge_number, acknowledged);
  latency = int'(acknowledged - sampled);
  finish_pin_access(acknowledged);
endtask

// Release rst_reg_n under a standing request so that the stated sampling edge has the given
// phase, and return the edge that raises reg_ack, counted from the release
task automatic request_over_release(int sampling_edge, int phase, output int edges);
  longint edge_number;
  longint released;
  longint acknowledged;
  wait (!register_command.busy);
  next_reg_edge(edge_number);
  rst_reg_n = 1'b0;
  pin_request(1'b1);
  released = edge_number + 3;
  while ((released + sampling_edge) % 4 != phase)
    released++;
  while (edge_number < released)
    next_reg_edge(edge_number);
  check(!reg_ack, "reg_ack high in a register port reset");
  rst_reg_n = 1'b1;
  wait_ack(1'b1, edge_number, acknowledged);
  edges = int'(acknowledged - released);
  finish_pin_access(acknowledged);
endtask

// A request held across the release of rst_reg_n is sampled at the stated edge: its acknowledge
// comes that many edges plus the steady-state latency of the same phase after the release
task automatic check_register_release(int sampling_edge, string mode);
  int latency [4];
  int after;
  int edges [4];
  bit compared [4];
  int compared_count = 0;
  bit early_visible = 0;
  bit late_visible = 0;

  for (int phase = 0; phase < 4; phase++) begin
    access_latency(phase, latency[phase]);
    request_over_release(sampling_edge, phase, edges[phase]);
    access_latency(phase, after);
    note($sformatf("resets: %s, phase %0d: access latency %0d clk_reg edges, %0d after the release with the request held",
                   mode, phase, latency[phase], edges[phase]));

    // Skip a phase in which a clk_core edge passed a clk_reg edge during the measurement
    compared[phase] = after == latency[phase];
    if (!compared[phase]) begin
      note($sformatf("resets: %s, phase %0d: latency moved from %0d to %0d, not compared", mode, phase,
                     latency[phase], after));
      continue;
    end
    compared_count++;
    check(edges[phase] == sampling_edge + latency[phase],
          $sformatf("%s: a request held over the release of rst_reg_n acknowledged at clk_reg edge %0d, expected %0d (sampled at edge %0d, latency %0d)",
                    mode, edges[phase], sampling_edge + latency[phase], sampling_edge, latency[phase]));
  end
  check(compared_count >= 3, $sformatf("%s: only %0d phases of the register port release compared", mode,
                                       compared_count));

  // A sampling edge one early or one late must give another acknowledge edge in some phase
  for (int phase = 0; phase < 4; phase++)
    if (compared[phase]) begin
      if (sampling_edge - 1 + latency[(phase + 3) % 4] != edges[phase])
        early_visible = 1;
      if (sampling_edge + 1 + latency[(phase + 1) % 4] != edges[phase])
        late_visible = 1;
    end
  check(early_visible && late_visible,
        $sformatf("%s: the phases tried can't tell a sampling edge one early or late from edge %0d", mode,
                  sampling_edge));
  note($sformatf("resets: %s, the register port samples a request at clk_reg edge %0d after rst_reg_n", mode,
                 sampling_edge));
endtask

// In capture mode every reset synchronizer passes its port straight through, so ready rises at the
// first edge. The region port models flag ready in the first three edges after a core reset, and
// are moved past that window here while the run is in capture mode.
bit capture_release = 0;

for (genvar r = 0; r < REGIONS; r++) begin : g_capture_release
  always @(posedge clk_core)
    if (capture_release && rst_core_n)
      g_region[r].u_region.ready_after_reset = 3;
end

task automatic check_capture_mode();
  int edges;
  logic [15:0] first_ready;
  logic [63:0] out;
  logic [3:0] captured;

  // Enter capture mode in a core reset
  pacer_on = 0;
  @(posedge clk_core);
  #1;
  rst_core_n = 1'b0;
  power_up_test_mode = 1'b1;
  capture_release = 1;
  cycles(cycles_for(CORE_RESET_NS));
  rst_core_n = 1'b1;
  cycles(8);

  // Region ports at the first edge after the release
  for (int step = 0; step < 4; step++) begin
    ready_after_reset(step * core_period_ns / 4.0, edges, first_ready);
    check(first_ready == 16'hFFFF, $sformatf("capture mode: regions %04h ready at the first edge with any ready",
                                             first_ready));
    check(edges == 1, $sformatf("capture mode: region_ready rises at edge %0d after the core reset, expected 1",
                                edges));
  end
  note($sformatf("resets: capture mode, region_ready rises at clk_core edge %0d after the release of rst_core_n",
                 edges));

  // Register port, at the first clk_reg edge
  check_register_release(1, "capture mode");

  // A short burst of traffic, the registers and the TAP
  regions_restart();
  pacer_on = 1;
  pacer_interval = 30;
  wait_frames(4, 4000);
  pacer_on = 0;
  reg_expect(REG_ID, 16'h52D0, "ID in capture mode");
  reg_expect(REG_REGION_ENABLE, 16'hFFFF, "REGION_ENABLE in capture mode");
  tap_reset_by_tms();
  tap_instruction(IR_BYPASS, captured);
  apply_resets(0.0, 0.0, TAP_RESET_NS);
  tap_run(TAP_IDLE, 2, 0, out);
  tap_data(32, 0, out);
  check(out[31:0] == expected_idcode(), $sformatf("IDCODE after trst_n in capture mode reads %08h, expected %08h",
                                                  out[31:0], expected_idcode()));
  wait_frames(frames_released, 4000);
  cycles(100);
  note($sformatf("resets: capture mode, %0d frames through the links", next_frame));

  // Back to functional mode in a core reset
  capture_release = 0;
  @(posedge clk_core);
  #1;
  rst_core_n = 1'b0;
  cycles(2);
  power_up_test_mode = 1'b0;
  cycles(cycles_for(CORE_RESET_NS) - 2);
  rst_core_n = 1'b1;
  cycles(8);
endtask

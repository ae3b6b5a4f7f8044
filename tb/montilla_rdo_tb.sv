// Montilla-RDO top-level testbench

`timescale 1ns / 1ps

// The port models are procedural bus-functional models, driven by task calls from the test code through
// command records in a common package, one model per port and instance, as in "Designing Procedural-Based
// Behavioral Bus Functional Models for High Performance Verification" (SNUG'99), sections "Modeling Devices
// as BFMs" and "BFM High-Level Testing Methods". Response checking is self-checking, by the link monitor.
module montilla_rdo_tb;
  import rdo_tb_pkg::*;

  // Clocks
  real core_period_ns = REFERENCE_PERIOD_NS;
  real watchdog_stretch = 1.0;
  bit period_read = 0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  // Place every clk_core edge from time zero rather than a half period after the last one. A half period that
  // the 1 ps precision can't hold (3.3335 ns at 6.667 ns) would otherwise be rounded at each edge, and the
  // clock would drift from the ns that the FIGURE lines give for its cycles.
  initial begin
    longint edges = 0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // Keep the clock running on a bad period, so that the run selection can end the run
    if (!(core_period_ns > 0.0)) begin
      fail($sformatf("+period_ns=%0.3f is not a clock period", core_period_ns));
      core_period_ns = REFERENCE_PERIOD_NS;
    end
    if (core_period_ns < REFERENCE_PERIOD_NS)
      watchdog_stretch = REFERENCE_PERIOD_NS / core_period_ns;
    period_read = 1;
    forever begin
      edges++;
      #(real'(edges) * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  always #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // Resets, asserted just after time zero so that every start state sees a falling edge.
  // The simulator clears a register on its reset's falling edge only, where silicon clears it on the level. From a
  // start state in which the top's core reset synchronizer already holds its reset value, the partitions' reset pins
  // would see no edge, and their registers would keep random values up to the first clock edge. test_mode is
  // therefore high over the first nanosecond of the power-up reset, so that each synchronizer's test bypass passes
  // the port's falling edge on; it falls before the first clock edge. Resets in functional mode are test=resets.
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic power_up_test_mode = 1'b1;

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    power_up_test_mode = 1'b0;
  end

  // Design ports
  logic [255:0] region_addr;
  logic [15:0] region_valid;
  logic [15:0] region_frame_end;
  logic [15:0] region_ready;
  logic [3:0] timing_cmd;
  logic link0_busy;
  logic link1_busy;
  logic [19:0] link0_word;
  logic [19:0] link1_word;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic [19:0] scan_out;

  montilla_rdo dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .region_addr(region_addr),
    .region_valid(region_valid),
    .region_frame_end(region_frame_end),
    .region_ready(region_ready),
    .timing_cmd(timing_cmd),
    .link0_busy(link0_busy),
    .link1_busy(link1_busy),
    .link0_word(link0_word),
    .link1_word(link1_word),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(power_up_test_mode),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Bus-functional models
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    region_bfm #(
      .REGION(r)
    ) u_region (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .ready(region_ready[r]),
      .valid(region_valid[r]),
      .frame_end(region_frame_end[r]),
      .addr(region_addr[16 * r +: 16])
    );
  end

  timing_bfm u_timing (
    .clk(clk_core),
    .timing_cmd(timing_cmd)
  );

  busy_bfm u_busy (
    .clk(clk_core),
    .link0_busy(link0_busy),
    .link1_busy(link1_busy)
  );

  register_bfm u_register (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .rst_core_n(rst_core_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  jtag_bfm u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  link_monitor u_monitor (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .link0_word(link0_word),
    .link1_word(link1_word)
  );

  // Cycle count
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Throttle as seen at the ports: every region not ready for a while
  int not_ready_cycles = 0;
  int since_core_reset = 0;
  always @(posedge clk_core) begin
    since_core_reset <= rst_core_n ? since_core_reset + 1 : 0;
    if (rst_core_n && since_core_reset > 16 && region_ready == 16'h0000)
      not_ready_cycles <= not_ready_cycles + 1;
    else
      not_ready_cycles <= 0;
    if (not_ready_cycles >= 8)
      throttle_seen = 1;
  end

  // Judge outputs from the second edge in the first reset on
  always @(posedge clk_core)
    if (!rst_core_n)
      armed <= 1;

  // The bench restarts its own view of the design with a core reset
  always @(negedge rst_core_n) begin
    frames_released = 0;
    strobe_count = 0;
    orbit_count = 0;
    parity_count = 0;
    parity_cycle.delete();
    orbit_reset_cycle.delete();
    missing_cycle.delete();
    next_frame = 0;
    orbit_flagged = 0;
    region_enable_shadow = 16'hFFFF;
    for (int r = 0; r < REGIONS; r++) begin
      clusters_sum[r] = 0;
      dropped_sum[r] = 0;
    end
  end

  // Strobe pacer: the matrix starts a frame per strobe, a few frames ahead at most
  bit pacer_on = 0;
  int pacer_interval = 40;
  int pacer_lead = 4;
  int pacer_count = 0;
  int pacer_strobes = 0;
  always @(posedge clk_core) begin
    // Wait for the design to leave reset, which the pins do not show
    if (!rst_core_n)
      pacer_count = 0;
    if (pacer_on && rst_core_n && since_core_reset > 16) begin
      pacer_count++;
      if (pacer_count >= pacer_interval && frames_released - next_frame < pacer_lead
          && !timing_command.busy) begin
        pacer_count = 0;
        pacer_strobes++;
        timing_command.code = pacer_strobes % 4 == 0 ? command_code(1, 1, 0) : command_code(1, 0, 0);
        timing_command.release_frame = 1;
        timing_command.busy = 1;
      end
    end
  end

  // Procedures that drive the models

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic reg_access(bit we, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata,
                            output bit acknowledged);
    wait (!register_command.busy);
    register_command.we = we;
    register_command.addr = addr;
    register_command.wdata = wdata;
    register_command.busy = 1;
    wait (!register_command.busy);
    rdata = register_command.rdata;
    acknowledged = register_command.status == ACCESS_DONE;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [15:0] data);
    logic [15:0] ignored;
    bit acknowledged;
    reg_access(1, addr, data, ignored, acknowledged);
    check(acknowledged, $sformatf("write to 0x%02h not acknowledged", addr));
    if (addr == REG_REGION_ENABLE)
      region_enable_shadow = data;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [15:0] data);
    bit acknowledged;
    reg_access(0, addr, 16'h0000, data, acknowledged);
    check(acknowledged, $sformatf("read of 0x%02h not acknowledged", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [15:0] value, string what, logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, addr, data & mask, value & mask));
  endtask

  task automatic tap_run(tap_op_t op, int length, logic [63:0] data_in, output logic [63:0] data_out);
    wait (!tap_command.busy);
    tap_command.op = op;
    tap_command.length = length;
    tap_command.data_in = data_in;
    tap_command.busy = 1;
    wait (!tap_command.busy);
    data_out = tap_command.data_out;
  endtask

  task automatic tap_reset_by_tms();
    logic [63:0] ignored;
    tap_run(TAP_RESET, 0, 0, ignored);
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    tap_run(TAP_SHIFT_IR, 4, {60'd0, code}, out);
    captured = out[3:0];
    check(captured == 4'b0001, $sformatf("instruction register captured %04b before %04b", captured, code));
  endtask

  task automatic tap_data(int length, logic [63:0] value, output logic [63:0] captured);
    tap_run(TAP_SHIFT_DR, length, value, captured);
  endtask

  task automatic send_command(logic [3:0] code, bit release_frame);
    wait (!timing_command.busy);
    timing_command.code = code;
    timing_command.release_frame = release_frame;
    timing_command.busy = 1;
    wait (!timing_command.busy);
    @(posedge clk_core);
  endtask

  task automatic strobe();
    send_command(command_code(1, 0, 0), 1);
  endtask

  // One command in each of count cycles, with the heartbeat bit added in every heartbeat_every-th
  task automatic command_burst(logic [3:0] code, int count, int heartbeat_every = 0);
    wait (!timing_command.busy);
    timing_command.code = code;
    timing_command.release_frame = 0;
    timing_command.count = count;
    timing_command.heartbeat_every = heartbeat_every;
    timing_command.busy = 1;
    wait (!timing_command.busy);
  endtask

  task automatic region_op(int region, region_op_t op);
    wait (!region_command[region].busy);
    region_command[region].op = op;
    region_command[region].busy = 1;
    wait (!region_command[region].busy);
  endtask

  task automatic regions_restart();
    for (int r = 0; r < REGIONS; r++)
      region_op(r, REGION_RESTART);
  endtask

  task automatic regions_resume(logic [15:0] which);
    for (int r = 0; r < REGIONS; r++)
      if (which[r])
        region_command[r].op = REGION_RESUME;
    for (int r = 0; r < REGIONS; r++)
      if (which[r])
        region_command[r].busy = 1;
    for (int r = 0; r < REGIONS; r++)
      wait (!region_command[r].busy);
  endtask

  task automatic wait_paused(int region, int ident, int limit = 200000);
    int waited = 0;
    while (region_paused[region] != ident && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(region_paused[region] == ident, $sformatf("region %0d never reached pause %0d", region, ident));
  endtask

  task automatic wait_frames(int count, int limit = 200000);
    int waited = 0;
    while (next_frame < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(next_frame >= count, $sformatf("only %0d frames after %0d cycles, %0d expected", next_frame, waited, count));
  endtask

  // clk_core cycles that last at least the given time
  function automatic int cycles_for(real ns);
    return int'($ceil(ns / core_period_ns));
  endfunction

  // Apply resets for the given lengths in ns, starting together
  task automatic apply_resets(real core_ns, real reg_ns, real tap_ns);
    // Keep clear of the clock edge that the caller may have waited for
    #1;
    fork
      if (core_ns > 0) begin
        rst_core_n = 1'b0;
        #(core_ns);
        rst_core_n = 1'b1;
      end
      if (reg_ns > 0) begin
        rst_reg_n = 1'b0;
        #(reg_ns);
        rst_reg_n = 1'b1;
      end
      if (tap_ns > 0) begin
        trst_n = 1'b0;
        #(tap_ns);
        trst_n = 1'b1;
      end
    join
  endtask

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(path, expected);
    if (stimulus[0] !== 32'h52D0_5701 || expected[0] !== 32'h52D0_5702) begin
      fail($sformatf("case %s could not be read", name));
      $display("BENCH FAIL");
      $finish;
    end
    case_frames = expected[1];
    if (stimulus[3] != rdo_pkg::WINDOW_DEPTH)
      fail($sformatf("case %s was made for WINDOW_DEPTH %0d, the design has %0d: regenerate the cases", name,
                     stimulus[3], rdo_pkg::WINDOW_DEPTH));
    note($sformatf("bench: case %s, %0d frames", name, case_frames));
  endtask

  // Start from every reset at its minimum length, then the matrix
  task automatic start_traffic(string name);
    load_case(name);
    cycles(4);
    apply_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
    cycles(8);
    regions_restart();
    pacer_on = 1;
  endtask

  // Registers that the monitor can predict, read at the end of a run
  task automatic check_counters(bit sums = 1);
    logic [15:0] data;
    reg_expect(REG_PARITY_ERRORS, parity_count > 65535 ? 16'hFFFF : 16'(parity_count), "parity errors");
    if (!discards_allowed) begin
      reg_expect(REG_STALE_WORDS, 0, "stale words");
      reg_expect(REG_LATE_WORDS, 0, "late words");
    end
    reg_expect(REG_STROBES, 16'(strobe_count), "strobes");
    reg_expect(REG_ORBIT, 16'(orbit_count), "orbit");
    reg_expect(REG_ORBIT_FLAGGED, 16'(orbit_flagged), "frames with an orbit flag");
    reg_read(REG_FRAME_NUMBER, data);
    check(data == 16'(next_frame), $sformatf("FRAME_NUMBER reads %0d after frame %0d closed", data, next_frame - 1));
    reg_expect(REG_BUFFER_LEVEL, 0, "buffer level after the links drained");
    if (sums)
      for (int r = 0; r < REGIONS; r++) begin
        reg_expect(REG_CLUSTERS + 8'(r), clusters_sum[r], $sformatf("cluster count of region %0d", r));
        reg_expect(REG_DROPPED + 8'(r), dropped_sum[r], $sformatf("dropped hits of region %0d", r));
      end
  endtask

  // Wait until every frame of the case has come out, then let the links drain
  task automatic finish_case(int limit = 400000);
    wait_frames(case_frames, limit);
    pacer_on = 0;
    cycles(2);
    wait_frames(frames_released, limit);
    cycles(200);
  endtask

  longint watchdog_cycles = 400000;

  `include "montilla_rdo_tests.svh"
  `include "montilla_rdo_enables.svh"

  // Watchdog. The runs set their limits at the reference period. At a shorter period the register and TAP
  // accesses take more clk_core cycles, so the limit is stretched by the ratio of the periods.
  initial begin
    wait (real'(cycle) >= real'(watchdog_cycles) * watchdog_stretch);
    fail($sformatf("watchdog: run did not end within %0d cycles", longint'(real'(watchdog_cycles) * watchdog_stretch)));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Run selection
  initial begin
    int base;
    int metal;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $timeformat(-9, 1, " ns", 12);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Take the revisions that the layout under test carries
    if ($value$plusargs("base_revision=%d", base)) begin
      if (base < 0 || base > 255)
        fail($sformatf("+base_revision=%0d is outside 0 to 255", base));
      else
        base_revision = 8'(base);
    end
    if ($value$plusargs("metal_revision=%d", metal)) begin
      if (metal < 0 || metal > 255)
        fail($sformatf("+metal_revision=%0d is outside 0 to 255", metal));
      else
        metal_revision = 8'(metal);
    end
    wait (period_read);
    note($sformatf("bench: clk_core period %0.3f ns, base revision %0d, metal revision %0d, expecting REVISION 0x%04h and IDCODE 0x%08h",
                   core_period_ns, base_revision, metal_revision, expected_revision(), expected_idcode()));
    if (errors > 0) begin
      $display("BENCH FAIL");
      $error("plusargs out of range");
      $finish;
    end
    $readmemh("tests/cases/code_8b10b.hex", code_table);
    note($sformatf("bench: run %s", test_name));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "enables": run_enables();
      "strobes": run_strobes();
      "registers": run_registers();
      "resets": run_resets();
      "tap": run_tap();
      "window": run_window();
      "random": run_random();
      "bist": run_bist();
      "fill": run_fill();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    note($sformatf("bench: %0d frames checked, %0d packet words, %0d checks, %0d errors", frames_seen, data_words,
                   checks, errors));
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule

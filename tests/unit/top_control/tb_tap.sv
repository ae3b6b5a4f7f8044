// Test access port and BIST sequencer testbench

`timescale 1ns/1ps

module tb_tap;
  import rdo_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real REG_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_LENGTH = 150.0;
  localparam real TAP_RESET_LENGTH = 150.0;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h09;

  // IDCODE with metal revision 1 in bits 31 to 28, so that one tie pair gives its other value
  localparam logic [7:0] METAL_REVISION = 8'd1;
  localparam logic [31:0] IDCODE_VALUE = {METAL_REVISION[3:0], 28'h052_D001};

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic core_rst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] region_enable;
  logic [10:0] throttle_high;
  logic [10:0] throttle_low;
  logic bist_start;
  logic [4:0] engine_done = '0;
  logic [19:0] engine_fail = '0;

  reset_synchronizer u_core_reset (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  top_control #(
    .METAL_REVISION(METAL_REVISION)
  ) u_dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rst_core_n(rst_core_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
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
    .region_enable(region_enable),
    .throttle_high(throttle_high),
    .throttle_low(throttle_low),
    .frame_number(16'h0),
    .throttle(1'b0),
    .orbit_suspect(1'b0),
    .buffer_level(12'h0),
    .strobe_count(16'h0),
    .orbit(24'h0),
    .parity_error(1'b0),
    .stale_word(1'b0),
    .late_word(1'b0),
    .orbit_flagged(1'b0),
    .end_valid(1'b0),
    .end_region(4'h0),
    .end_clusters(8'h0),
    .end_dropped(8'h0),
    .bist_start(bist_start),
    .bist_done(engine_done),
    .bist_fail(engine_fail)
  );

  initial begin
    #($urandom_range(1000) * 0.001 * CORE_PERIOD);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(1000) * 0.001 * REG_PERIOD);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  initial begin
    #($urandom_range(1000) * 0.001 * TCK_PERIOD);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Behavioural BIST engines: done some cycles after start, held until start drops

  int run_cycles = 1000;
  logic [19:0] fail_pattern = '0;
  int countdown [5];
  logic start_last = 1'b0;
  int starts = 0;
  int completions = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_done <= '0;
      engine_fail <= '0;
      start_last <= 1'b0;
      for (int engine = 0; engine < 5; engine++) begin
        countdown[engine] = 0;
      end
    end else begin
      start_last <= bist_start;
      if (bist_start && !start_last) begin
        starts++;
        for (int engine = 0; engine < 5; engine++) begin
          countdown[engine] = run_cycles + $urandom_range(40);
        end
      end
      if (!bist_start && start_last) begin
        checks++;
        if (engine_done !== 5'b11111) begin
          fail($sformatf("bist_start dropped with engines done %b", engine_done));
        end
        completions++;
      end
      for (int engine = 0; engine < 5; engine++) begin
        if (!bist_start) begin
          engine_done[engine] <= 1'b0;
        end else if (countdown[engine] > 0) begin
          countdown[engine]--;
          if (countdown[engine] == 0) begin
            engine_done[engine] <= 1'b1;
            if (engine < 4) begin
              engine_fail[4 * engine +: 4] <= fail_pattern[4 * engine +: 4];
            end else begin
              engine_fail[19:16] <= fail_pattern[19:16];
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // JTAG master: drives on the falling edge of tck, samples tdo on the rising edge

  task automatic clock_tap(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic clock_tms(input bit mode);
    bit unused;
    clock_tap(mode, 1'b0, unused);
  endtask

  // Five cycles with tms high, then Run-Test/Idle
  task automatic tap_logic_reset();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic tap_hard_reset();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TAP_RESET_LENGTH);
    trst_n = 1'b1;
    repeat (3) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i], out);
      captured[i] = out;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit out;
    captured = '0;
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data[i], out);
      captured[i] = out;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic select(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    checks++;
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic expect_idcode(input string when);
    logic [63:0] captured;
    shift_dr(32, 64'h0, captured);
    checks++;
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", when, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // Length of the selected data register, from how long a marker takes to come through
  task automatic measure_length(output int length, output logic [63:0] captured);
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    pattern[63:40] = '0;
    shift_dr(64, pattern, captured);
    length = -1;
    for (int candidate = 1; candidate <= 40; candidate++) begin
      bit match;
      match = 1'b1;
      for (int i = candidate; i < 64; i++) begin
        if (captured[i] !== pattern[i - candidate]) begin
          match = 1'b0;
        end
      end
      if (length < 0 && match) begin
        length = candidate;
      end
    end
  endtask

  task automatic write_request(input bit value);
    logic [63:0] captured;
    select(MBIST_CTRL);
    shift_dr(1, 64'(value), captured);
  endtask

  task automatic read_status(output logic [21:0] status);
    logic [63:0] captured;
    select(MBIST_STATUS);
    shift_dr(22, 64'h0, captured);
    status = captured[21:0];
  endtask

  // ------------------------------------------------------------------
  // Register port master

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    #1;
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack !== 1'b0);
  endtask

  task automatic set_enable(input bit value);
    logic [15:0] unused;
    reg_access(1'b1, CONTROL, 16'(value), unused);
  endtask

  task automatic expect_status_register(input logic [2:0] expected, input string when);
    logic [15:0] value;
    reg_access(1'b0, STATUS, 16'h0, value);
    checks++;
    if (value[4:2] !== expected) begin
      fail($sformatf("%s: STATUS passed, done, running %b, expected %b", when, value[4:2], expected));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic expect_no_start(input int starts_before, input string when);
    wait_core(200);
    checks++;
    if (starts != starts_before || bist_start !== 1'b0) begin
      fail($sformatf("%s started BIST", when));
    end
  endtask

  // Run BIST to the end and check its results from both sides
  task automatic run_bist(input logic [19:0] pattern, input string when);
    logic [21:0] status;
    int starts_before;
    fail_pattern = pattern;
    starts_before = starts;
    write_request(1'b1);
    wait_core(20);
    checks++;
    if (starts != starts_before + 1) begin
      fail($sformatf("%s: request did not start BIST", when));
    end
    expect_status_register(3'b001, {when, ", running"});
    read_status(status);
    checks++;
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: done while running", when));
    end
    wait (bist_start === 1'b0);
    wait_core(10);
    read_status(status);
    checks++;
    if (status !== {pattern, pattern == '0, 1'b1}) begin
      fail($sformatf("%s: MBIST_STATUS %b, expected %b", when, status, {pattern, pattern == '0, 1'b1}));
    end
    expect_status_register({pattern == '0, 2'b10}, {when, ", finished"});
    write_request(1'b0);
  endtask

  // ------------------------------------------------------------------

  initial begin
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [21:0] status;
    int length;
    int starts_before;
    logic [19:0] random_pattern;

    $display("TAP and BIST sequencer test");

    // Assert every reset with an edge, so that it acts on a random start state at once
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    #(1);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    #(200);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(100);
    trst_n = 1'b1;
    repeat (3) clock_tms(1'b1);
    clock_tms(1'b0);

    $display("IDCODE after trst_n");
    expect_idcode("after trst_n");

    $display("instruction capture and BYPASS");
    for (int code = 0; code < 16; code++) begin
      select(4'(code));
      measure_length(length, captured);
      checks++;
      case (4'(code))
        IDCODE: begin
          if (length != 32 || captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE register of %0d bits reads %h", length, captured[31:0]));
          end
        end
        MBIST_STATUS: begin
          if (length != 22 || captured[21:0] !== '0) begin
            fail($sformatf("MBIST_STATUS register of %0d bits reads %h", length, captured[21:0]));
          end
        end
        default: begin
          if (length != 1 || captured[0] !== 1'b0) begin
            fail($sformatf("code %b selects %0d bits capturing %b", 4'(code), length, captured[0]));
          end
        end
      endcase
    end

    $display("IDCODE after five cycles with tms high");
    select(BYPASS);
    tap_logic_reset();
    expect_idcode("after Test-Logic-Reset");
    select(MBIST_STATUS);
    tap_hard_reset();
    expect_idcode("after a second trst_n");

    $display("start request while BIST is disabled");
    starts_before = starts;
    write_request(1'b1);
    select(MBIST_CTRL);
    shift_dr(1, 64'h1, captured);
    checks++;
    if (captured[0] !== 1'b1) begin
      fail("MBIST_CTRL does not read back the request");
    end
    expect_no_start(starts_before, "a request with CONTROL bit 0 clear");
    set_enable(1'b1);
    expect_no_start(starts_before, "setting CONTROL bit 0 under a standing request");
    write_request(1'b0);
    expect_no_start(starts_before, "dropping the request");

    $display("BIST runs");
    run_bist(20'h00000, "passing run");
    run_bist(20'h80421, "failing run");
    random_pattern = 20'($urandom) | 20'h1;
    run_bist(random_pattern, "random failures");
    run_bist(20'h00000, "passing run after failures");

    $display("request held after a run");
    starts_before = starts;
    write_request(1'b1);
    wait (bist_start === 1'b1);
    wait (bist_start === 1'b0);
    wait_core(10);
    expect_no_start(starts_before + 1, "a request held up after the run");
    write_request(1'b0);

    $display("TAP reset during a run");
    run_cycles = 3000;
    fail_pattern = 20'h0F00F;
    starts_before = starts;
    write_request(1'b1);
    wait_core(100);
    tap_hard_reset();
    expect_status_register(3'b001, "after the TAP reset");
    wait (bist_start === 1'b0);
    wait_core(10);
    read_status(status);
    checks++;
    if (status !== {20'h0F00F, 1'b0, 1'b1}) begin
      fail($sformatf("run across a TAP reset ends with MBIST_STATUS %b", status));
    end
    select(MBIST_CTRL);
    shift_dr(1, 64'h0, captured);
    checks++;
    if (captured[0] !== 1'b0) begin
      fail("TAP reset left the start request set");
    end
    expect_no_start(starts_before + 1, "the TAP reset");

    $display("Test-Logic-Reset clears the start request");
    set_enable(1'b0);
    write_request(1'b1);
    tap_logic_reset();
    select(MBIST_CTRL);
    shift_dr(1, 64'h0, captured);
    checks++;
    if (captured[0] !== 1'b0) begin
      fail("five cycles with tms high left the start request set");
    end
    set_enable(1'b1);

    $display("TAP resets never start BIST");
    starts_before = starts;
    for (int trial = 0; trial < 5; trial++) begin
      tap_hard_reset();
      tap_logic_reset();
    end
    expect_no_start(starts_before, "TAP resets");

    $display("core reset during a run");
    run_cycles = 3000;
    write_request(1'b1);
    wait_core(200);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(CORE_RESET_LENGTH);
    checks++;
    if (bist_start !== 1'b0) begin
      fail("bist_start high during a core reset");
    end
    rst_core_n = 1'b1;
    read_status(status);
    checks++;
    if (status !== '0) begin
      fail($sformatf("MBIST_STATUS %b after a core reset", status));
    end
    expect_status_register(3'b000, "after a core reset");
    set_enable(1'b1);
    expect_no_start(starts, "a request standing across a core reset");
    write_request(1'b0);
    run_cycles = 1000;
    run_bist(20'h00010, "run after a core reset");

    $display("%0d BIST starts, %0d completions, %0d checks", starts, completions, checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
      $fatal(1, "TAP test failed");
    end
    $finish;
  end

endmodule

// Memory BIST and TAP bench for the final netlists

`timescale 1ns / 1ps

module bist_gates_tb;

  localparam logic [15:0] ID_VALUE = 16'h52D0;
  localparam logic [27:0] IDCODE_FIXED = 28'h052_D001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h09;
  localparam logic [7:0] REG_REVISION = 8'h0E;
  localparam int STATUS_BITS = 22;
  localparam int REGIONS = 16;
  localparam real CORE_RESET_NS = 150.0;
  localparam int READY_EDGES = 5;
  localparam logic [19:0] RESET_IDLE_WORD = 20'h3EAAA;

  // Scenario: fault forces, expected status, the BIST length limits and the revisions
  `include "bist_gates_fault.svh"

  localparam logic [15:0] REVISION_VALUE = {BASE_REVISION, METAL_REVISION};
  localparam logic [31:0] IDCODE_VALUE = {METAL_REVISION[3:0], IDCODE_FIXED};

  // Clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  always #3.846 clk_core = ~clk_core;
  always #12.5 clk_reg = ~clk_reg;
  always #25 tck = ~tck;

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  // Ports
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b1;
  logic [255:0] region_addr = '0;
  logic [15:0] region_valid = '0;
  logic [15:0] region_frame_end = '0;
  logic [15:0] region_ready;
  logic [3:0] timing_cmd = '0;
  logic [19:0] link0_word;
  logic [19:0] link1_word;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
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
    .link0_busy(1'b0),
    .link1_busy(1'b0),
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
    .test_mode(test_mode),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Results
  int errors = 0;
  int checks = 0;

  function automatic void say(string text);
    $display("bist_gates: %s %s", SCENARIO, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      errors++;
      say({"ERROR ", text});
    end
  endfunction

  // TAP: one TCK cycle with the given TMS and TDI
  task automatic tap_step(bit tms_value, bit tdi_value = 1'b0);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Shift from Shift-IR or Shift-DR, leave through Update, end in Run-Test/Idle
  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k]);
      data_out[k] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(4, {60'd0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_shift(length, data_in, data_out);
  endtask

  // Register port: four-phase access in clk_reg
  task automatic register_access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'h0000;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for register 0x%02h", address));
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    check(reg_ack === 1'b0, $sformatf("acknowledge for register 0x%02h stays high", address));
  endtask

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] read_data;
    register_access(1'b1, address, data, read_data);
  endtask

  task automatic register_read(logic [7:0] address, output logic [15:0] read_data);
    register_access(1'b0, address, 16'h0000, read_data);
  endtask

  // 8b/10b decoding by the project's code table, one running disparity per link
  logic [12:0] code_table [2048];
  bit running [2];

  function automatic bit decode_symbol(int link, logic [9:0] symbol, output logic [7:0] value, output bit control);
    logic [12:0] entry = code_table[{running[link], symbol}];
    value = entry[7:0];
    control = entry[11];
    if (!entry[12])
      return 0;
    running[link] = entry[10];
    return 1;
  endfunction

  // Link word: 0 idle, 1 data, 2 not decodable
  function automatic int decode_word(int link, logic [19:0] word, output logic [15:0] half);
    logic [7:0] high;
    logic [7:0] low;
    bit high_control;
    bit low_control;
    half = '0;
    if ($isunknown(word))
      return 2;
    if (!decode_symbol(link, word[19:10], high, high_control))
      return 2;
    if (!decode_symbol(link, word[9:0], low, low_control))
      return 2;
    if (high_control && high == 8'hBC && !low_control && low == 8'hB5)
      return 0;
    if (high_control || low_control)
      return 2;
    half = {high, low};
    return 1;
  endfunction

  // Link monitor: decode from every reset release, keep the packet words while monitoring
  bit monitor_on = 0;
  int packet_count = 0;
  int bad_words = 0;
  logic [31:0] packets [256];

  always @(negedge clk_core) begin
    logic [15:0] high;
    logic [15:0] low;
    int kind0;
    int kind1;
    if (rst_core_n !== 1'b1) begin
      running[0] = 0;
      running[1] = 0;
    end else begin
      kind0 = decode_word(0, link0_word, high);
      kind1 = decode_word(1, link1_word, low);
      if (monitor_on && (kind0 == 2 || kind1 == 2 || kind0 != kind1)) begin
        if (bad_words < 4)
          say($sformatf("ERROR link words %05h %05h are not a bonded idle or data pair", link0_word, link1_word));
        bad_words++;
      end else if (monitor_on && kind0 == 1 && packet_count < 256) begin
        packets[packet_count] = {high, low};
        packet_count++;
      end
    end
  end

  // Region ports: offer one frame end in every region, held until each is taken
  task automatic end_frames();
    logic [15:0] pending = '1;
    int waited = 0;
    @(negedge clk_core);
    region_frame_end = '1;
    region_valid = '1;
    while (pending != '0 && waited < 200) begin
      @(posedge clk_core);
      pending = pending & ~region_ready;
      @(negedge clk_core);
      region_valid = pending;
      region_frame_end = pending;
      waited++;
    end
    check(pending == '0, $sformatf("regions %04h never took their frame end", pending));
  endtask

  task automatic send_strobe();
    @(negedge clk_core);
    timing_cmd = 4'b1001;
    @(negedge clk_core);
    timing_cmd = 4'b0000;
  endtask

  // BIST progress
  longint start_cycle;
  longint done_cycle;
  logic [STATUS_BITS-1:0] status;
  int bist_cycles = -1;

  task automatic run_bist();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [15:0] read_data;
    int polls = 0;
    bit done_seen = 0;

    // Enable BIST in CONTROL and read it back
    register_write(REG_CONTROL, 16'h0001);
    register_read(REG_CONTROL, read_data);
    check(read_data == 16'h0001, $sformatf("CONTROL reads %04h after writing 0001", read_data));
    say("CONTROL bit 0 set through the register port");

    // Raise the start request; it is taken at the edge that leaves Update-DR
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'd1, data_out);
    start_cycle = core_cycle;
    say($sformatf("start request raised at clk_core cycle %0d", start_cycle));

    // Poll the done bit: Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, five TCK cycles a poll
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_step(1'b1);
    forever begin
      tap_step(1'b0);
      tap_step(1'b0);
      done_cycle = core_cycle;
      tap_step(1'b1);
      done_seen = tdo === 1'b1;
      tap_step(1'b1);
      polls++;
      if (done_seen || core_cycle - start_cycle >= CYCLE_LIMIT)
        break;
      tap_step(1'b1);
      if (polls % 64 == 0)
        say($sformatf("polling, %0d clk_core cycles since start", core_cycle - start_cycle));
    end
    tap_step(1'b0);
    check(done_seen, $sformatf("BIST not done after %0d clk_core cycles", CYCLE_LIMIT));
    if (done_seen) begin
      bist_cycles = int'(done_cycle - start_cycle);
      say($sformatf("done captured at clk_core cycle %0d, %0d cycles after the start request, %0d polls",
                    done_cycle, bist_cycles, polls));
    end

    // Whole status through the TAP and through the register port
    tap_data(STATUS_BITS, 64'd0, data_out);
    status = data_out[STATUS_BITS-1:0];
    say($sformatf("MBIST_STATUS done %0d passed %0d fail %05h", status[0], status[1], status[21:2]));
    register_read(REG_STATUS, read_data);
    say($sformatf("STATUS register %04h", read_data));
    check(read_data[4:2] == {status[1], status[0], 1'b0},
          $sformatf("STATUS register %04h disagrees with MBIST_STATUS done %0d passed %0d", read_data, status[0], status[1]));
  endtask

  // Scenario
  initial begin
    logic [63:0] data_out;
    logic [3:0] captured;
    logic [15:0] read_data;
    logic [15:0] pattern;
    logic [15:0] region_ends;
    logic [31:0] idcode;
    logic [15:0] revision;
    int edges;
    int headers;
    int first_trailer;
    logic [31:0] word;

    $readmemh(CODE_TABLE, code_table);
    say($sformatf("start: %s", FAULT_TEXT));

    // Power-up reset, test_mode high over its first nanosecond so that every synchronizer passes the edge on
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #199.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    say("resets released after 200 ns");

    // Fault stays forced from here to the end
    apply_fault();
    #1;
    check(fault_in_place(), "forced pins do not hold the stuck value");

    // IDCODE after a TMS reset, and the instruction register's capture value
    tap_reset();
    tap_data(32, 64'd0, data_out);
    idcode = data_out[31:0];
    check(idcode == IDCODE_VALUE, $sformatf("IDCODE %08h, expected %08h for metal revision %0d", idcode,
                                            IDCODE_VALUE, METAL_REVISION));
    say($sformatf("IDCODE %08h", idcode));
    tap_instruction(IR_IDCODE, captured);
    check(captured == 4'b0001, $sformatf("instruction register captured %04b", captured));

    // BYPASS: one bit of delay from TDI to TDO, the first bit out being the captured 0
    pattern = 16'hB38D;
    tap_instruction(IR_BYPASS, captured);
    tap_data(17, {47'd0, 1'b1, pattern}, data_out);
    check(data_out[16:0] == {pattern, 1'b0}, $sformatf("BYPASS shifted out %05h for %04h", data_out[16:0], pattern));
    say($sformatf("BYPASS %04h in, %05h out", pattern, data_out[16:0]));

    // Identification through the register port
    register_read(REG_ID, read_data);
    check(read_data == ID_VALUE, $sformatf("ID register %04h", read_data));
    register_read(REG_REVISION, revision);
    check(revision == REVISION_VALUE, $sformatf("REVISION register %04h, expected %04h for metal revision %0d",
                                                revision, REVISION_VALUE, METAL_REVISION));
    say($sformatf("identification: REVISION %04h IDCODE %08h", revision, idcode));

    // BIST and its results
    run_bist();
    check(status[0] == 1'b1, "done is low");
    check(status[1] == EXPECTED_PASSED, $sformatf("passed is %0d, expected %0d", status[1], EXPECTED_PASSED));
    check(status[21:2] == EXPECTED_FAIL, $sformatf("fail bits %05h, expected %05h", status[21:2], EXPECTED_FAIL));
    if (CHECK_LENGTH)
      check(bist_cycles >= SPEC_CYCLES - CYCLE_TOLERANCE && bist_cycles <= SPEC_CYCLES + CYCLE_TOLERANCE,
            $sformatf("BIST took %0d clk_core cycles, outside %0d +- %0d", bist_cycles, SPEC_CYCLES, CYCLE_TOLERANCE));

    // Leave BIST: drop the request, clear the enable, then a core reset of minimum length
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'd0, data_out);
    register_write(REG_CONTROL, 16'h0000);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    @(posedge clk_core);
    check(region_ready == '0, $sformatf("region_ready %04h during the core reset", region_ready));
    check(link0_word == RESET_IDLE_WORD && link1_word == RESET_IDLE_WORD,
          $sformatf("links send %05h %05h during the core reset", link0_word, link1_word));
    @(negedge clk_core);
    rst_core_n = 1'b1;
    say($sformatf("core reset of %0.0f ns applied", CORE_RESET_NS));

    // Ready at the fifth rising edge after the release
    edges = 0;
    while (region_ready != '1 && edges < 50) begin
      @(posedge clk_core);
      #0.1;
      edges++;
    end
    check(edges == READY_EDGES, $sformatf("region_ready %04h after %0d edges, expected all high after %0d",
                                          region_ready, edges, READY_EDGES));
    say($sformatf("region_ready %04h at edge %0d after the release", region_ready, edges));

    // The core reset cleared the BIST status
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(STATUS_BITS, 64'd0, data_out);
    check(data_out[STATUS_BITS-1:0] == '0, $sformatf("MBIST_STATUS %06h after the core reset", data_out[STATUS_BITS-1:0]));

    // Two frames: a strobe and an empty frame in every region, each
    monitor_on = 1;
    for (int frame = 0; frame < 2; frame++) begin
      send_strobe();
      repeat (4)
        @(posedge clk_core);
      end_frames();
      repeat (60)
        @(posedge clk_core);
    end
    repeat (100)
      @(posedge clk_core);
    monitor_on = 0;

    // Frame 0 complete and frame 1 opened, in order
    headers = 0;
    region_ends = '0;
    first_trailer = -1;
    for (int k = 0; k < packet_count; k++) begin
      word = packets[k];
      case (word[31:29])
        3'b100: begin
          check(word[15:0] == 16'(headers), $sformatf("header of frame %0d where %0d was due", word[15:0], headers));
          headers++;
        end
        3'b110: begin
          if (first_trailer < 0)
            first_trailer = k;
        end
        default: begin
          if (word[31:30] == 2'b01 && headers == 1 && first_trailer < 0) begin
            check(!region_ends[word[29:26]], $sformatf("second region-end word of region %0d in frame 0", word[29:26]));
            region_ends[word[29:26]] = 1'b1;
          end
        end
      endcase
    end
    say($sformatf("links sent %0d packet words, %0d headers, frame 0 region ends %04h, first trailer at word %0d",
                  packet_count, headers, region_ends, first_trailer));
    check(bad_words == 0, $sformatf("%0d link words were neither idle nor data", bad_words));
    check(headers >= 2, $sformatf("%0d frame headers after the core reset, expected frames 0 and 1", headers));
    check(region_ends == '1, $sformatf("frame 0 has region-end words of regions %04h only", region_ends));
    check(first_trailer > 0, "frame 0 has no trailer");
    check(fault_in_place(), "the fault was released during the run");

    // Result
    say($sformatf("cycles %0d done %0d passed %0d fail %05h resume %s checks %0d errors %0d",
                  bist_cycles, status[0], status[1], status[21:2],
                  (headers >= 2 && region_ends == '1 && edges == READY_EDGES) ? "yes" : "no",
                  checks, errors));
    if (errors != 0)
      $error("bist_gates: %s FAIL, %0d errors", SCENARIO, errors);
    else
      say("PASS");
    $finish;
  end

endmodule

// Register port and register file testbench

`timescale 1ns/1ps

module tb_register_port;
  import rdo_pkg::*;

  localparam real CORE_PERIOD = 7.692;
  localparam real REG_PERIOD = 25.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET_LENGTH = 150.0;
  localparam real REG_RESET_LENGTH = 75.0;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] REGION_ENABLE = 8'h01;
  localparam logic [7:0] THROTTLE_HIGH = 8'h02;
  localparam logic [7:0] THROTTLE_LOW = 8'h03;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] PARITY_ERRORS = 8'h05;
  localparam logic [7:0] STALE_WORDS = 8'h06;
  localparam logic [7:0] LATE_WORDS = 8'h07;
  localparam logic [7:0] FRAME_NUMBER = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;
  localparam logic [7:0] BUFFER_LEVEL = 8'h0A;
  localparam logic [7:0] ORBIT_FLAGGED = 8'h0B;
  localparam logic [7:0] STROBES = 8'h0C;
  localparam logic [7:0] ORBIT = 8'h0D;
  localparam logic [7:0] REVISION = 8'h0E;

  // Base-layer revision 2 of release 1.6, with metal revision 1 so that one tie pair gives its other value
  localparam logic [7:0] METAL_REVISION = 8'd1;
  localparam logic [15:0] REVISION_VALUE = {8'd2, METAL_REVISION};
  localparam logic [15:0] THROTTLE_SEEN = 16'h0020;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic core_rst_n;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic tdo;
  logic [15:0] region_enable;
  logic [10:0] throttle_high;
  logic [10:0] throttle_low;
  logic [15:0] frame_number = '0;
  logic throttle = 1'b0;
  logic orbit_suspect = 1'b0;
  logic [11:0] buffer_level = '0;
  logic [15:0] strobe_count = '0;
  logic [23:0] orbit = '0;
  logic parity_error = 1'b0;
  logic stale_word = 1'b0;
  logic late_word = 1'b0;
  logic orbit_flagged = 1'b0;
  logic end_valid = 1'b0;
  logic [3:0] end_region = '0;
  logic [7:0] end_clusters = '0;
  logic [7:0] end_dropped = '0;
  logic bist_start;

  // Core reset as the top releases it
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
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .region_enable(region_enable),
    .throttle_high(throttle_high),
    .throttle_low(throttle_low),
    .frame_number(frame_number),
    .throttle(throttle),
    .orbit_suspect(orbit_suspect),
    .buffer_level(buffer_level),
    .strobe_count(strobe_count),
    .orbit(orbit),
    .parity_error(parity_error),
    .stale_word(stale_word),
    .late_word(late_word),
    .orbit_flagged(orbit_flagged),
    .end_valid(end_valid),
    .end_region(end_region),
    .end_clusters(end_clusters),
    .end_dropped(end_dropped),
    .bist_start(bist_start),
    .bist_done(5'b0),
    .bist_fail(20'b0)
  );

  // Three asynchronous clocks with a random phase between them
  initial begin
    #($urandom_range(1000) * 0.001 * CORE_PERIOD);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(1000) * 0.001 * REG_PERIOD);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  initial begin
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Accesses as the core performs them

  typedef struct {
    realtime at;
    bit write;
    logic [7:0] address;
    logic [15:0] data;
  } access_t;

  access_t performed [$];
  int reached = 0;

  always @(posedge clk_core) begin
    access_t entry;
    if (u_dut.u_bridge.access === 1'b1) begin
      entry.at = $realtime;
      entry.write = u_dut.u_bridge.access_write;
      entry.address = u_dut.u_bridge.access_address;
      entry.data = u_dut.u_bridge.access_data;
      performed.push_back(entry);
    end
    if (u_dut.u_bridge.request_core === 1'b1 && u_dut.u_bridge.ack_core === 1'b0
        && u_dut.u_bridge.access === 1'b0) begin
      reached++;
    end
  end

  // No acknowledge while either side is in reset, looked at just after each edge for a
  // reset that was already asserted at the edge
  always @(posedge clk_reg or posedge clk_core) begin
    bit core_in_reset;
    bit port_in_reset;
    core_in_reset = !rst_core_n || !core_rst_n;
    port_in_reset = !rst_reg_n;
    #0.001;
    checks++;
    if (reg_ack === 1'b1 && core_in_reset && (!rst_core_n || !core_rst_n)) begin
      fail("reg_ack while the core is in reset");
    end
    if (reg_ack === 1'b1 && port_in_reset && !rst_reg_n) begin
      fail("reg_ack during a register port reset");
    end
  end

  // ------------------------------------------------------------------
  // Register port master; a register port reset resets it too

  realtime request_time;
  realtime ack_time;
  int hold_cycles = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value, output bit done);
    done = 1'b0;
    value = 'x;
    @(posedge clk_reg);
    #1;
    if (!rst_reg_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
    end
    value = reg_rdata;
    ack_time = $realtime;
    done = 1'b1;
    repeat (hold_cycles) begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
    end
    #1;
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n || reg_ack === 1'b0) begin
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit done;
    reg_access(1'b1, address, data, value, done);
    checks++;
    if (!done) begin
      fail($sformatf("write to %h was not acknowledged", address));
    end else if (value !== 16'h0000) begin
      fail($sformatf("reg_rdata %h after a write", value));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    bit done;
    reg_access(1'b0, address, 16'h0, value, done);
    if (!done) begin
      fail($sformatf("read of %h was not acknowledged", address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    reg_read(address, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // ------------------------------------------------------------------
  // Register map

  task automatic check_map();
    logic [15:0] value;
    logic [15:0] expected;
    bit seen = 1'b0;
    $display("register map after reset");
    frame_number = 16'hA5C3;
    orbit_suspect = 1'b1;
    throttle = 1'b0;
    buffer_level = 12'd2048;
    strobe_count = 16'h1234;
    orbit = 24'hABCDEF;
    for (int address = 0; address < 256; address++) begin
      case (address)
        ID: expected = 16'h52D0;
        REGION_ENABLE: expected = 16'hFFFF;
        THROTTLE_HIGH: expected = 16'd1536;
        THROTTLE_LOW: expected = 16'd1024;
        FRAME_NUMBER: expected = 16'hA5C3;
        STATUS: expected = 16'h0002;
        BUFFER_LEVEL: expected = 16'd2048;
        STROBES: expected = 16'h1234;
        ORBIT: expected = 16'hCDEF;
        REVISION: expected = REVISION_VALUE;
        default: expected = 16'h0000;
      endcase
      if (address < 16'h30 || address % 37 == 0) begin
        expect_read(8'(address), expected);
      end
    end

    $display("read-write registers");
    for (int trial = 0; trial < 20; trial++) begin
      logic [15:0] enable;
      logic [15:0] high;
      logic [15:0] low;
      logic [15:0] control;
      enable = $urandom;
      high = $urandom;
      low = $urandom;
      control = $urandom;
      reg_write(REGION_ENABLE, enable);
      reg_write(THROTTLE_HIGH, high);
      reg_write(THROTTLE_LOW, low);
      reg_write(CONTROL, control);
      expect_read(REGION_ENABLE, enable);
      expect_read(THROTTLE_HIGH, {5'b0, high[10:0]});
      expect_read(THROTTLE_LOW, {5'b0, low[10:0]});
      expect_read(CONTROL, {15'b0, control[0]});
      checks++;
      if (region_enable !== enable || throttle_high !== high[10:0] || throttle_low !== low[10:0]) begin
        fail("configuration outputs differ from the registers");
      end
    end
    reg_write(CONTROL, 16'h0000);

    $display("writes to read-only and unlisted addresses");
    reg_write(REGION_ENABLE, 16'h0F0F);
    for (int address = 0; address < 256; address++) begin
      if (address != REGION_ENABLE && address != THROTTLE_HIGH && address != THROTTLE_LOW && address != CONTROL
          && (address < 16'h30 || address % 29 == 0)) begin
        reg_write(8'(address), 16'hFFFF);
      end
    end
    expect_read(ID, 16'h52D0);
    expect_read(REGION_ENABLE, 16'h0F0F);
    expect_read(CONTROL, 16'h0000);
    expect_read(PARITY_ERRORS, 16'h0000);
    expect_read(8'h17, 16'h0000);
    expect_read(8'h2A, 16'h0000);
    expect_read(REVISION, REVISION_VALUE);
    expect_read(8'h0F, 16'h0000);

    $display("status inputs");
    for (int trial = 0; trial < 10; trial++) begin
      @(negedge clk_core);
      frame_number = $urandom;
      throttle = $urandom;
      orbit_suspect = $urandom;
      buffer_level = $urandom;
      strobe_count = $urandom;
      orbit = $urandom;
      seen = seen || throttle;
      expect_read(FRAME_NUMBER, frame_number);
      expect_read(STATUS, {10'b0, seen, 3'b0, orbit_suspect, throttle});
      expect_read(BUFFER_LEVEL, {4'b0, buffer_level});
      expect_read(STROBES, strobe_count);
      expect_read(ORBIT, orbit[15:0]);
    end
  endtask

  // ------------------------------------------------------------------
  // Counters and per-region sums

  int cluster_model [16];
  int dropped_model [16];

  task automatic pulse(ref logic line, input int count);
    repeat (count) begin
      @(negedge clk_core);
      line = 1'b1;
      @(negedge clk_core);
      line = 1'b0;
      repeat ($urandom_range(2)) @(negedge clk_core);
    end
  endtask

  task automatic send_end_word(input int region, input int clusters, input int dropped);
    @(negedge clk_core);
    end_valid = 1'b1;
    end_region = 4'(region);
    end_clusters = 8'(clusters);
    end_dropped = 8'(dropped);
    cluster_model[region] = (cluster_model[region] + clusters > 65535) ? 65535 : cluster_model[region] + clusters;
    dropped_model[region] = (dropped_model[region] + dropped > 65535) ? 65535 : dropped_model[region] + dropped;
  endtask

  task automatic check_counters();
    $display("event counters");
    pulse(parity_error, 123);
    pulse(late_word, 77);
    pulse(orbit_flagged, 5);
    expect_read(PARITY_ERRORS, 16'd123);
    expect_read(LATE_WORDS, 16'd77);
    expect_read(ORBIT_FLAGGED, 16'd5);
    expect_read(STALE_WORDS, 16'd0);

    $display("counter saturation");
    @(negedge clk_core);
    stale_word = 1'b1;
    parity_error = 1'b1;
    repeat (65540) @(negedge clk_core);
    stale_word = 1'b0;
    parity_error = 1'b0;
    expect_read(STALE_WORDS, 16'hFFFF);
    expect_read(PARITY_ERRORS, 16'hFFFF);
    expect_read(LATE_WORDS, 16'd77);

    $display("per-region sums");
    for (int word = 0; word < 3000; word++) begin
      send_end_word($urandom_range(15), $urandom_range(255), $urandom_range(255));
      if ($urandom_range(3) == 0) begin
        @(negedge clk_core);
        end_valid = 1'b0;
      end
    end
    @(negedge clk_core);
    end_valid = 1'b0;
    for (int region = 0; region < 16; region++) begin
      expect_read(8'h10 + 8'(region), 16'(cluster_model[region]));
      expect_read(8'h20 + 8'(region), 16'(dropped_model[region]));
    end

    $display("sum saturation in regions 3 and 12");
    for (int word = 0; word < 300; word++) begin
      send_end_word(3, 255, 200);
      send_end_word(12, 100, 255);
    end
    @(negedge clk_core);
    end_valid = 1'b0;
    for (int region = 0; region < 16; region++) begin
      expect_read(8'h10 + 8'(region), 16'(cluster_model[region]));
      expect_read(8'h20 + 8'(region), 16'(dropped_model[region]));
    end

    $display("unlisted addresses with the sums filled");
    for (int address = 0; address < 256; address++) begin
      if (address > REVISION && (address < 8'h10 || address > 8'h2F)) begin
        expect_read(8'(address), 16'h0000);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in mid-access

  int trials = 0;
  int answered_first = 0;
  int repeated_after = 0;
  int write_kept = 0;
  int write_dropped = 0;

  function automatic int count_performed(input bit write, input logic [7:0] address, input logic [15:0] data,
                                         input realtime from_time, input realtime to_time);
    int count;
    count = 0;
    foreach (performed[i]) begin
      if (performed[i].write == write && performed[i].address == address
          && (!write || performed[i].data == data) && performed[i].at > from_time && performed[i].at < to_time) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic reset_core(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_reg(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // A core reset hits a write or read of REGION_ENABLE at a given offset from the request.
  // The requester keeps its request up, and reads the register back in the first cycle
  // after the release.
  task automatic core_reset_trial(input bit write, input real offset);
    logic [15:0] before_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] read_back;
    bit done;
    realtime reset_start;
    realtime reset_end;
    realtime trial_start;
    realtime trial_end;
    bit answered_before;
    int before_count;
    int after_count;

    before_value = 16'h1000 | 16'($urandom_range(4095));
    new_value = 16'h2000 | 16'($urandom_range(4095));
    reg_write(REGION_ENABLE, before_value);
    trial_start = $realtime;
    performed.delete();
    hold_cycles = $urandom_range(12);
    fork
      reg_access(write, REGION_ENABLE, new_value, value, done);
      begin
        wait (reg_req === 1'b1);
        #(offset);
        reset_start = $realtime;
        reset_core(CORE_RESET_LENGTH);
        reset_end = $realtime;
      end
    join
    hold_cycles = 0;
    trial_end = $realtime;
    answered_before = (ack_time < reset_start);
    answered_first += int'(answered_before);
    repeated_after += int'(!answered_before);
    reg_read(REGION_ENABLE, read_back);
    trials++;

    checks++;
    if (!done) begin
      fail("access lost under a core reset");
      return;
    end
    before_count = count_performed(write, REGION_ENABLE, new_value, trial_start, reset_start);
    after_count = count_performed(write, REGION_ENABLE, new_value, reset_start, trial_end);
    if (answered_before) begin
      if (before_count != 1 || after_count != 0) begin
        fail($sformatf("offset %0.1f: access answered before the reset performed %0d times before and %0d after",
                       offset, before_count, after_count));
      end
      if (write && read_back !== 16'hFFFF) begin
        fail($sformatf("offset %0.1f: read back %h after the reset, expected FFFF", offset, read_back));
      end
      if (!write && value !== before_value) begin
        fail($sformatf("offset %0.1f: read %h, expected %h", offset, value, before_value));
      end
    end else begin
      if (after_count != 1 || before_count > 1) begin
        fail($sformatf("offset %0.1f: pending access performed %0d times before and %0d after the reset",
                       offset, before_count, after_count));
      end
      if (write && read_back !== new_value) begin
        fail($sformatf("offset %0.1f: read back %h, expected %h", offset, read_back, new_value));
      end
      if (!write && value !== 16'hFFFF) begin
        fail($sformatf("offset %0.1f: read %h after the reset, expected FFFF", offset, value));
      end
      if (ack_time < reset_end) begin
        fail($sformatf("offset %0.1f: acknowledged during the core reset", offset));
      end
    end
    if (count_performed(1'b0, REGION_ENABLE, 16'h0, trial_end, $realtime) != 1) begin
      fail($sformatf("offset %0.1f: read-back performed %0d times", offset,
                     count_performed(1'b0, REGION_ENABLE, 16'h0, trial_end, $realtime)));
    end
  endtask

  // A register port reset hits a write at a given offset from the request. The requester
  // is reset with the port, and reads the register in the first cycle after the release.
  task automatic reg_reset_trial(input real offset, input bit with_core);
    logic [15:0] before_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] read_back;
    bit done;
    bit read_done;
    realtime trial_start;
    realtime reset_start;
    int count;
    int reached_before;
    int reached_after;
    int extra;

    before_value = 16'h1000 | 16'($urandom_range(4095));
    new_value = 16'h2000 | 16'($urandom_range(4095));
    reg_write(REGION_ENABLE, before_value);
    trial_start = $realtime;
    performed.delete();
    reached_before = reached;
    fork
      reg_access(1'b1, REGION_ENABLE, new_value, value, done);
      begin
        wait (reg_req === 1'b1);
        #(offset);
        reset_start = $realtime;
        if (with_core) begin
          fork
            reset_reg(REG_RESET_LENGTH + $urandom_range(100));
            begin
              #($urandom_range(20));
              reset_core(CORE_RESET_LENGTH + $urandom_range(100));
            end
          join
        end else begin
          reset_reg(REG_RESET_LENGTH);
        end
        reached_after = reached;
      end
    join
    reg_access(1'b0, REGION_ENABLE, 16'h0, read_back, read_done);
    trials++;

    checks++;
    count = count_performed(1'b1, REGION_ENABLE, new_value, trial_start, $realtime);
    extra = performed.size() - count - 1;
    write_kept += int'(count == 1);
    write_dropped += int'(count == 0);
    if (!read_done) begin
      fail($sformatf("offset %0.1f: read after the reset not acknowledged", offset));
      return;
    end
    if (count > 1) begin
      fail($sformatf("offset %0.1f: write performed %0d times", offset, count));
    end
    if (!with_core && done && count != 1) begin
      fail($sformatf("offset %0.1f: acknowledged write performed %0d times", offset, count));
    end
    if (!with_core && reached_after != reached_before && count != 1) begin
      fail($sformatf("offset %0.1f: write reached the core but was performed %0d times", offset, count));
    end
    if (offset < REG_PERIOD - 1.5 && count != 0) begin
      fail($sformatf("offset %0.1f: write performed before the port registered it", offset));
    end
    if (offset > 60.0 && !with_core && count != 1) begin
      fail($sformatf("offset %0.1f: write lost", offset));
    end
    if (extra != 0) begin
      fail($sformatf("offset %0.1f: %0d accesses performed that nobody requested", offset, extra));
    end
    if (count_performed(1'b0, REGION_ENABLE, 16'h0, trial_start, ack_time) != 1) begin
      fail($sformatf("offset %0.1f: read acknowledged before it was performed", offset));
    end
    if (with_core) begin
      if (read_back !== 16'hFFFF) begin
        fail($sformatf("offset %0.1f: read %h after both resets, expected FFFF", offset, read_back));
      end
    end else if (read_back !== (count == 1 ? new_value : before_value)) begin
      fail($sformatf("offset %0.1f: read %h after %0d writes, expected %h", offset, read_back, count,
                     count == 1 ? new_value : before_value));
    end
  endtask

  task automatic check_resets();
    real offset;
    $display("core reset of %0.0f ns in every cycle of a write", CORE_RESET_LENGTH);
    for (offset = 0.0; offset < 420.0; offset += 2.5) begin
      core_reset_trial(1'b1, offset + $urandom_range(1000) * 0.001);
    end
    $display("  %0d answered before the reset, %0d performed after it", answered_first, repeated_after);
    answered_first = 0;
    repeated_after = 0;
    $display("core reset of %0.0f ns in every cycle of a read", CORE_RESET_LENGTH);
    for (offset = 0.0; offset < 420.0; offset += 2.5) begin
      core_reset_trial(1'b0, offset + $urandom_range(1000) * 0.001);
    end
    $display("  %0d answered before the reset, %0d performed after it", answered_first, repeated_after);
    $display("register port reset of %0.0f ns in every cycle of a write", REG_RESET_LENGTH);
    for (offset = 0.0; offset < 420.0; offset += 2.5) begin
      reg_reset_trial(offset + $urandom_range(1000) * 0.001, 1'b0);
    end
    $display("  %0d writes performed, %0d dropped before reaching the core", write_kept, write_dropped);
    $display("both resets in every cycle of a write");
    for (offset = 0.0; offset < 420.0; offset += 5.0) begin
      reg_reset_trial(offset + $urandom_range(1000) * 0.001, 1'b1);
    end
    $display("  %0d reset trials", trials);
  endtask

  // ------------------------------------------------------------------
  // THROTTLE_SEEN, STATUS bit 5

  task automatic throttle_cycle();
    @(negedge clk_core);
    throttle = 1'b1;
    @(negedge clk_core);
    throttle = 1'b0;
  endtask

  // Write a one to bit 5 with throttle set, and drop throttle either in the cycle before the write takes effect
  // or in the cycle after it
  task automatic clear_under_throttle(input bit drop_before);
    @(negedge clk_core);
    throttle = 1'b1;
    fork
      reg_write(STATUS, THROTTLE_SEEN);
      begin
        if (drop_before) begin
          do @(posedge clk_core);
          while (!(u_dut.u_bridge.request_core === 1'b1 && u_dut.u_bridge.ack_core === 1'b0
                   && u_dut.u_bridge.access === 1'b0));
        end else begin
          do @(posedge clk_core);
          while (u_dut.u_bridge.access !== 1'b1);
        end
        @(negedge clk_core);
        throttle = 1'b0;
      end
    join
  endtask

  task automatic check_throttle_seen();
    $display("THROTTLE_SEEN");
    @(negedge clk_core);
    throttle = 1'b0;
    orbit_suspect = 1'b0;
    reg_write(STATUS, THROTTLE_SEEN);
    expect_read(STATUS, 16'h0000);

    $display("  set by one cycle of throttle, kept by writes with bit 5 zero, cleared by a write of one");
    throttle_cycle();
    expect_read(STATUS, THROTTLE_SEEN);
    reg_write(STATUS, ~THROTTLE_SEEN);
    expect_read(STATUS, THROTTLE_SEEN);
    reg_write(STATUS, 16'h0000);
    expect_read(STATUS, THROTTLE_SEEN);
    reg_write(STATUS, THROTTLE_SEEN);
    expect_read(STATUS, 16'h0000);

    $display("  throttle in the cycle of the clearing write keeps it, throttle a cycle earlier does not");
    clear_under_throttle(1'b0);
    expect_read(STATUS, THROTTLE_SEEN);
    clear_under_throttle(1'b1);
    expect_read(STATUS, 16'h0000);

    $display("  kept by a register port reset, cleared by a core reset");
    throttle_cycle();
    reset_reg(REG_RESET_LENGTH);
    expect_read(STATUS, THROTTLE_SEEN);
    reset_core(CORE_RESET_LENGTH);
    expect_read(STATUS, 16'h0000);
  endtask

  initial begin
    $display("register port test");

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
    trst_n = 1'b1;
    #(100);
    checks++;
    if ($isunknown({reg_ack, reg_rdata, tdo, region_enable, throttle_high, throttle_low, bist_start})) begin
      fail("outputs unknown after reset");
    end
    check_map();
    check_counters();
    check_resets();
    check_throttle_seen();
    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
      $fatal(1, "register port test failed");
    end
    $finish;
  end

endmodule

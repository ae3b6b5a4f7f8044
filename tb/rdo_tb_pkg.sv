// Montilla-RDO testbench package

package rdo_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int REGIONS = 16;
  localparam int CASE_WORDS = 131072;
  localparam int HISTORY = 1024;
  localparam int MAX_STROBES = 131072;
  localparam logic [19:0] RESET_IDLE_WORD = 20'h3EAAA;

  // Stream entry kinds
  localparam logic [1:0] ENTRY_HIT = 2'd0;
  localparam logic [1:0] ENTRY_FRAME_END = 2'd1;
  localparam logic [1:0] ENTRY_PAUSE = 2'd2;
  localparam logic [1:0] ENTRY_HALT = 2'd3;

  // Pause actions
  localparam int ACTION_SYNC = 0;
  localparam int ACTION_DISABLE = 1;
  localparam int ACTION_ENABLE = 2;

  // Section modes
  localparam int MODE_NORMAL = 0;
  localparam int MODE_DISABLED = 1;
  localparam int MODE_EITHER = 2;
  localparam int MODE_ENABLING = 3;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REGION_ENABLE = 8'h01;
  localparam logic [7:0] REG_THROTTLE_HIGH = 8'h02;
  localparam logic [7:0] REG_THROTTLE_LOW = 8'h03;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h05;
  localparam logic [7:0] REG_STALE_WORDS = 8'h06;
  localparam logic [7:0] REG_LATE_WORDS = 8'h07;
  localparam logic [7:0] REG_FRAME_NUMBER = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h09;
  localparam logic [7:0] REG_BUFFER_LEVEL = 8'h0A;
  localparam logic [7:0] REG_ORBIT_FLAGGED = 8'h0B;
  localparam logic [7:0] REG_STROBES = 8'h0C;
  localparam logic [7:0] REG_ORBIT = 8'h0D;
  localparam logic [7:0] REG_REVISION = 8'h0E;
  localparam logic [7:0] REG_CLUSTERS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h20;

  // STATUS bit 5, THROTTLE_SEEN
  localparam logic [15:0] STATUS_THROTTLE_SEEN = 16'h0020;

  // IDCODE below its version field: part number 0x052D, manufacturer field 0x000, bit 0 one
  localparam logic [27:0] IDCODE_FIXED = {16'h052D, 11'h000, 1'b1};

  // Clocks and the minimum reset lengths. The default clk_core period is the specification's, at which the runs'
  // cycle limits were set.
  localparam real REFERENCE_PERIOD_NS = 7.692;
  localparam real REG_PERIOD_NS = 25.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real CORE_RESET_NS = 150.0;
  localparam real REG_RESET_NS = 75.0;
  localparam real TAP_RESET_NS = 150.0;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Run state
  string test_name = "";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  bit verbose = 0;
  int unsigned seed = 1;
  bit armed = 0;

  // Revisions of the layout under test, base 2 and metal 0 as in release 1.6 unless +base_revision=N or
  // +metal_revision=N
  logic [7:0] base_revision = 8'd2;
  logic [7:0] metal_revision = 8'd0;

  // Case memories, read from the generated files
  logic [31:0] stimulus [CASE_WORDS];
  logic [31:0] expected [CASE_WORDS];
  logic [12:0] code_table [2048];
  int case_frames = 0;

  // What the run lets the design do
  bit drops_allowed = 0;
  bit discards_allowed = 0;
  bit orbit_tight = 0;
  bit links_were_busy = 0;
  bit throttle_seen = 0;

  // Matrix frames started, one per strobe
  int frames_released = 0;

  // Region BFM command records, selected by region number
  typedef enum int {REGION_RESTART, REGION_RESUME, REGION_STOP} region_op_t;
  typedef struct {
    bit busy;
    region_op_t op;
  } region_command_t;
  region_command_t region_command [REGIONS];
  int gap_percent = 0;
  int gap_max = 4;

  // Timing, register and TAP command records
  typedef struct {
    bit busy;
    logic [3:0] code;
    bit release_frame;
    int count;
    int heartbeat_every;
  } timing_command_t;
  timing_command_t timing_command;

  typedef enum int {ACCESS_DONE, ACCESS_ABORTED, ACCESS_TIMEOUT} access_status_t;
  typedef struct {
    bit busy;
    bit we;
    logic [7:0] addr;
    logic [15:0] wdata;
    logic [15:0] rdata;
    access_status_t status;
    bit ack_seen;
    longint ack_time;
  } register_command_t;
  register_command_t register_command;

  typedef enum int {TAP_RESET, TAP_IDLE, TAP_SHIFT_IR, TAP_SHIFT_DR, TAP_WALK} tap_op_t;
  typedef struct {
    bit busy;
    tap_op_t op;
    int length;
    logic [63:0] data_in;
    logic [63:0] data_out;
  } tap_command_t;
  tap_command_t tap_command;

  typedef enum int {BUSY_FREE, BUSY_RANDOM, BUSY_BOTH, BUSY_LINK0, BUSY_LINK1, BUSY_PERIODIC} busy_mode_t;
  busy_mode_t busy_mode = BUSY_FREE;
  int busy_percent = 5;
  int busy_burst_max = 32;
  int busy_period = 2;
  int busy_length = 1;

  // Arbitration checks: frames whose every word was in its FIFO before the frame opened
  bit arbitration_frame [HISTORY];
  int arbitration_region_choices [HISTORY];
  int arbitration_group_choices [HISTORY];
  int arbitration_misses = 0;

  // Region BFM status
  int region_frame [REGIONS];
  int region_paused [REGIONS];
  int region_action [REGIONS];
  bit region_halted [REGIONS];
  bit region_running [REGIONS];
  longint region_end_cycle [REGIONS][HISTORY];
  longint region_start_cycle [REGIONS][HISTORY];
  int region_hits [REGIONS][HISTORY];
  int region_offered [REGIONS][HISTORY];
  int region_stalls [REGIONS][HISTORY];
  logic [15:0] region_enable_shadow = 16'hFFFF;

  // Timing commands as sent, with the orbit each strobe records
  int strobe_count = 0;
  longint strobe_cycle [MAX_STROBES];
  int strobe_orbit [MAX_STROBES];
  int orbit_count = 0;
  int parity_count = 0;
  longint parity_cycle [$];
  longint orbit_reset_cycle [$];
  longint missing_cycle [$];

  // Link busy as the design sampled it, by cycle
  bit [1:0] busy_history [64];

  // Monitor results
  int frames_seen = 0;
  int next_frame = 0;
  int data_words = 0;
  int orbit_flagged = 0;
  longint header_cycle [HISTORY];
  longint trailer_cycle [HISTORY];
  bit [31:0] header_word [HISTORY];
  bit [31:0] header_orbit_word [HISTORY];
  bit [31:0] trailer_word [HISTORY];
  int frame_words [HISTORY];
  bit [15:0] clusters_sum [REGIONS];
  bit [15:0] dropped_sum [REGIONS];
  int truncated_sections = 0;
  int truncated_by_region [REGIONS];
  longint end_word_cycle [REGIONS];
  int throttled_frames = 0;
  int disabled_sections = 0;
  int resynchronized_sections = 0;
  int in_flight_cut = 0;
  int in_flight_whole = 0;

  // Report a failed check and go on
  function automatic void fail(string message);
    errors++;
    $display("%t cycle %0d ERROR %s", $realtime, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("%t cycle %0d %s", $realtime, cycle, message);
  endfunction

  // Identification expected of the layout under test
  function automatic logic [15:0] expected_revision();
    return {base_revision, metal_revision};
  endfunction

  function automatic logic [31:0] expected_idcode();
    return {metal_revision[3:0], IDCODE_FIXED};
  endfunction

  // Step a 32-bit xorshift generator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int popcount7(logic [6:0] value);
    int count = 0;
    for (int k = 0; k < 7; k++)
      count += value[k];
    return count;
  endfunction

  function automatic logic [3:0] command_code(bit strobe, bit heartbeat, bit orbit_reset);
    logic [2:0] low = {orbit_reset, heartbeat, strobe};
    return {^low, low};
  endfunction

  // Expected section of one region in one frame
  function automatic int section_offset(int frame, int region);
    return expected[16 + 3 * (frame * REGIONS + region)];
  endfunction

  function automatic int section_length(int frame, int region);
    return expected[16 + 3 * (frame * REGIONS + region) + 1] & 32'hFFFF;
  endfunction

  function automatic int section_mode(int frame, int region);
    return expected[16 + 3 * (frame * REGIONS + region) + 1] >> 28;
  endfunction

  function automatic int section_hits(int frame, int region);
    return expected[16 + 3 * (frame * REGIONS + region) + 2];
  endfunction

endpackage

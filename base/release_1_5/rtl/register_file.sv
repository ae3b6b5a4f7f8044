// Control and status registers

module register_file
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Access from the register port
  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [15:0] access_data,
  output logic [15:0] read_data,

  // Configuration
  output logic [15:0] region_enable,
  output logic [10:0] throttle_high,
  output logic [10:0] throttle_low,
  output logic bist_enable,

  // Status
  input  logic [15:0] frame_number,
  input  logic throttle,
  input  logic orbit_suspect,
  input  logic [11:0] buffer_level,
  input  logic [15:0] strobe_count,
  input  logic [23:0] orbit,
  input  logic parity_error,
  input  logic stale_word,
  input  logic late_word,
  input  logic orbit_flagged,
  input  logic end_valid,
  input  logic [3:0] end_region,
  input  logic [7:0] end_clusters,
  input  logic [7:0] end_dropped,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_passed,

  // Metal revision from the tie pairs
  input  logic [7:0] metal_revision
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_REGION_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_THROTTLE_HIGH = 8'h02;
  localparam logic [7:0] ADDRESS_THROTTLE_LOW = 8'h03;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h05;
  localparam logic [7:0] ADDRESS_STALE_WORDS = 8'h06;
  localparam logic [7:0] ADDRESS_LATE_WORDS = 8'h07;
  localparam logic [7:0] ADDRESS_FRAME_NUMBER = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_BUFFER_LEVEL = 8'h0A;
  localparam logic [7:0] ADDRESS_ORBIT_FLAGGED = 8'h0B;
  localparam logic [7:0] ADDRESS_STROBES = 8'h0C;
  localparam logic [7:0] ADDRESS_ORBIT = 8'h0D;
  localparam logic [7:0] ADDRESS_REVISION = 8'h0E;
  localparam logic [3:0] PAGE_CLUSTERS = 4'h1;
  localparam logic [3:0] PAGE_DROPPED = 4'h2;

  localparam logic [10:0] THROTTLE_HIGH_RESET = 11'd1536;
  localparam logic [10:0] THROTTLE_LOW_RESET = 11'd1024;

  function automatic logic [15:0] saturating_add(
    input logic [15:0] total,
    input logic [7:0] amount
  );
    logic [16:0] sum;
    sum = {1'b0, total} + {9'b0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Writable registers
  logic configuration_clk;

  clock_gate u_configuration_gate (
    .clk(clk),
    .enable(access && access_write),
    .test_enable(scan_en),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk or negedge rst_n) begin
    if (!rst_n) begin
      region_enable <= 16'hFFFF;
      throttle_high <= THROTTLE_HIGH_RESET;
      throttle_low <= THROTTLE_LOW_RESET;
      bist_enable <= 1'b0;
    end else begin
      case (access_address)
        ADDRESS_REGION_ENABLE: region_enable <= access_data;
        ADDRESS_THROTTLE_HIGH: throttle_high <= access_data[10:0];
        ADDRESS_THROTTLE_LOW: throttle_low <= access_data[10:0];
        ADDRESS_CONTROL: bist_enable <= access_data[0];
        default: ;
      endcase
    end
  end

  // Capture events from across the top
  logic parity_error_event;
  logic stale_word_event;
  logic late_word_event;
  logic orbit_flagged_event;
  logic end_event;
  logic [3:0] end_event_region;
  logic [7:0] end_event_clusters;
  logic [7:0] end_event_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error_event <= 1'b0;
      stale_word_event <= 1'b0;
      late_word_event <= 1'b0;
      orbit_flagged_event <= 1'b0;
      end_event <= 1'b0;
    end else begin
      parity_error_event <= parity_error;
      stale_word_event <= stale_word;
      late_word_event <= late_word;
      orbit_flagged_event <= orbit_flagged;
      end_event <= end_valid;
    end
  end

  logic end_capture_clk;

  clock_gate u_end_capture_gate (
    .clk(clk),
    .enable(end_valid),
    .test_enable(scan_en),
    .gated_clk(end_capture_clk)
  );

  always_ff @(posedge end_capture_clk) begin
    end_event_region <= end_region;
    end_event_clusters <= end_clusters;
    end_event_dropped <= end_dropped;
  end

  // Count events. A counter without its own event adds zero, so the gate opens on any of the four.
  logic [15:0] parity_errors;
  logic [15:0] stale_words;
  logic [15:0] late_words;
  logic [15:0] orbit_flagged_frames;
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(parity_error_event || stale_word_event || late_word_event || orbit_flagged_event),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_errors <= '0;
      stale_words <= '0;
      late_words <= '0;
      orbit_flagged_frames <= '0;
    end else begin
      parity_errors <= saturating_add(parity_errors, {7'b0, parity_error_event});
      stale_words <= saturating_add(stale_words, {7'b0, stale_word_event});
      late_words <= saturating_add(late_words, {7'b0, late_word_event});
      orbit_flagged_frames <= saturating_add(orbit_flagged_frames, {7'b0, orbit_flagged_event});
    end
  end

  // Sum each region's counts, one region-end word per cycle through one pair of adders
  logic [REGIONS-1:0][15:0] cluster_sum;
  logic [REGIONS-1:0][15:0] dropped_sum;
  logic [15:0] cluster_total;
  logic [15:0] dropped_total;

  assign cluster_total = saturating_add(cluster_sum[end_event_region], end_event_clusters);
  assign dropped_total = saturating_add(dropped_sum[end_event_region], end_event_dropped);

  for (genvar r = 0; r < REGIONS; r++) begin : g_region

    logic sum_clk;
    logic [15:0] clusters;
    logic [15:0] dropped;

    clock_gate u_sum_gate (
      .clk(clk),
      .enable(end_event && (end_event_region == 4'(r))),
      .test_enable(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        clusters <= '0;
        dropped <= '0;
      end else begin
        clusters <= cluster_total;
        dropped <= dropped_total;
      end
    end

    assign cluster_sum[r] = clusters;
    assign dropped_sum[r] = dropped;

  end

  // Read multiplexer; unlisted addresses read zero
  always_comb begin
    read_data = '0;
    case (access_address[7:4])
      4'h0: begin
        case (access_address)
          ADDRESS_ID: read_data = CHIP_ID;
          ADDRESS_REGION_ENABLE: read_data = region_enable;
          ADDRESS_THROTTLE_HIGH: read_data = {5'b0, throttle_high};
          ADDRESS_THROTTLE_LOW: read_data = {5'b0, throttle_low};
          ADDRESS_CONTROL: read_data = {15'b0, bist_enable};
          ADDRESS_PARITY_ERRORS: read_data = parity_errors;
          ADDRESS_STALE_WORDS: read_data = stale_words;
          ADDRESS_LATE_WORDS: read_data = late_words;
          ADDRESS_FRAME_NUMBER: read_data = frame_number;
          ADDRESS_STATUS: read_data = {11'b0, bist_passed, bist_done, bist_running, orbit_suspect, throttle};
          ADDRESS_BUFFER_LEVEL: read_data = {4'b0, buffer_level};
          ADDRESS_ORBIT_FLAGGED: read_data = orbit_flagged_frames;
          ADDRESS_STROBES: read_data = strobe_count;
          ADDRESS_ORBIT: read_data = orbit[15:0];
          ADDRESS_REVISION: read_data = {BASE_REVISION, metal_revision};
          default: read_data = '0;
        endcase
      end
      PAGE_CLUSTERS: read_data = cluster_sum[access_address[3:0]];
      PAGE_DROPPED: read_data = dropped_sum[access_address[3:0]];
      default: read_data = '0;
    endcase
  end

endmodule

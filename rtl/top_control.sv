// Registers, register port, TAP and BIST sequencer

module top_control
  import rdo_pkg::*;
#(
  // Metal revision that the tie pairs give; only a metal-only release changes it
  parameter logic [7:0] METAL_REVISION = 8'd0
) (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,

  // Register port
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata,

  // Test access port
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,

  // Configuration
  output logic [15:0] region_enable,
  output logic [10:0] throttle_high,
  output logic [10:0] throttle_low,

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

  // Memory BIST of the four partitions and the packet buffer
  output logic bist_start,
  input  logic [4:0] bist_done,
  input  logic [19:0] bist_fail
);

  logic access;
  logic access_write;
  logic [7:0] access_address;
  logic [15:0] access_data;
  logic [15:0] access_read_data;
  logic bist_enable;
  logic start_request;
  logic sequencer_running;
  logic sequencer_done;
  logic sequencer_passed;
  logic [19:0] sequencer_fail;
  logic [7:0] metal_revision;

  // Metal revision: one tie pair a bit, placed beside the registers (Montilla-RDO floorplan, section Spare cells)
  for (genvar b = 0; b < 8; b++) begin : g_metal_revision
    revision_bit #(
      .VALUE(METAL_REVISION[b])
    ) u_bit (
      .value(metal_revision[b])
    );
  end

  // Register port
  register_bridge u_bridge (
    .test_mode(test_mode),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rst_core_n(rst_core_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_read_data(access_read_data)
  );

  // Registers
  register_file u_registers (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(access_read_data),
    .region_enable(region_enable),
    .throttle_high(throttle_high),
    .throttle_low(throttle_low),
    .bist_enable(bist_enable),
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
    .bist_running(sequencer_running),
    .bist_done(sequencer_done),
    .bist_passed(sequencer_passed),
    .metal_revision(metal_revision)
  );

  // Test access port
  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .start_request(start_request),
    .bist_done(sequencer_done),
    .bist_passed(sequencer_passed),
    .bist_fail(sequencer_fail),
    .metal_revision(metal_revision[3:0])
  );

  // Memory BIST sequencer
  bist_sequencer u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start_request(start_request),
    .enable(bist_enable),
    .bist_start(bist_start),
    .engine_done(bist_done),
    .engine_fail(bist_fail),
    .running(sequencer_running),
    .done(sequencer_done),
    .passed(sequencer_passed),
    .fail(sequencer_fail)
  );

endmodule

// Montilla-RDO readout periphery

module montilla_rdo
  import rdo_pkg::*;
#(
  // Metal revision of the tie pairs (Montilla-RDO interface, register REVISION): 0 in a base-layer release such as
  // release 1.6
  parameter logic [7:0] METAL_REVISION = 8'd0
) (
  // Core clock domain
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic [255:0] region_addr,
  input  logic [15:0] region_valid,
  input  logic [15:0] region_frame_end,
  output logic [15:0] region_ready,
  input  logic [3:0] timing_cmd,
  input  logic link0_busy,
  input  logic link1_busy,
  output logic [19:0] link0_word,
  output logic [19:0] link1_word,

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

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int GROUP_STAGES [4] = '{2, 1, 1, 2};

  logic core_rst_n;

  // Partition side of the top pipelines
  logic [3:0] group_valid;
  logic [3:0][33:0] group_word;
  logic [3:0] group_credit;
  logic [3:0][7:0] group_open_frame;
  logic [3:0] group_throttle;
  logic [3:0][3:0] group_region_enable;
  logic [3:0] group_bist_start;
  logic [3:0] group_bist_done;
  logic [3:0][3:0] group_bist_fail;
  logic [3:0] returned_bist_done;
  logic [3:0][3:0] returned_bist_fail;

  // Frame builder side
  logic [3:0] builder_valid;
  logic [3:0][33:0] builder_word;
  logic [3:0] builder_credit;
  logic [7:0] open_frame;
  logic [15:0] builder_region_enable;
  logic buffer_write;
  logic [31:0] buffer_word;

  // Timing commands
  logic strobe;
  logic [23:0] strobe_orbit;
  logic orbit_reset;
  logic parity_error;
  logic [23:0] orbit;
  logic builder_strobe;
  logic [23:0] builder_strobe_orbit;
  logic builder_orbit_reset;
  logic builder_parity_error;

  // Packet buffer and links
  logic [11:0] free_words;
  logic head_valid;
  logic [31:0] head_word;
  logic head_pop;
  logic throttle;
  logic [11:0] buffer_level;
  bist_request_t buffer_bist;
  logic [3:0][31:0] buffer_bist_a_data;
  logic [3:0][31:0] buffer_bist_b_data;
  logic buffer_bist_done;
  logic [3:0] buffer_bist_fail;

  // Registers
  logic [15:0] region_enable;
  logic [10:0] throttle_high;
  logic [10:0] throttle_low;
  logic [10:0] buffer_throttle_high;
  logic [10:0] buffer_throttle_low;
  logic bist_start;

  // Status, before and after its pipeline register
  logic [15:0] frame_number;
  logic [15:0] strobe_count;
  logic orbit_suspect;
  logic stale_word;
  logic late_word;
  logic orbit_flagged;
  logic end_valid;
  logic [3:0] end_region;
  logic [7:0] end_clusters;
  logic [7:0] end_dropped;
  logic [15:0] status_frame_number;
  logic [15:0] status_strobe_count;
  logic status_orbit_suspect;
  logic status_stale_word;
  logic status_late_word;
  logic status_orbit_flagged;
  logic status_end_valid;
  logic [3:0] status_end_region;
  logic [7:0] status_end_clusters;
  logic [7:0] status_end_dropped;
  logic status_throttle;
  logic [11:0] status_buffer_level;

  // Synchronize the core reset release
  reset_synchronizer u_core_reset (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  // Readout group 0, regions 0 to 3
  readout_group u_group0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .region_addr(region_addr[63:0]),
    .region_valid(region_valid[3:0]),
    .region_frame_end(region_frame_end[3:0]),
    .region_ready(region_ready[3:0]),
    .grp_valid(group_valid[0]),
    .grp_word(group_word[0]),
    .grp_credit(group_credit[0]),
    .open_frame(group_open_frame[0]),
    .throttle(group_throttle[0]),
    .region_enable(group_region_enable[0]),
    .bist_start(group_bist_start[0]),
    .bist_done(group_bist_done[0]),
    .bist_fail(group_bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  // Readout group 1, regions 4 to 7
  readout_group u_group1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .region_addr(region_addr[127:64]),
    .region_valid(region_valid[7:4]),
    .region_frame_end(region_frame_end[7:4]),
    .region_ready(region_ready[7:4]),
    .grp_valid(group_valid[1]),
    .grp_word(group_word[1]),
    .grp_credit(group_credit[1]),
    .open_frame(group_open_frame[1]),
    .throttle(group_throttle[1]),
    .region_enable(group_region_enable[1]),
    .bist_start(group_bist_start[1]),
    .bist_done(group_bist_done[1]),
    .bist_fail(group_bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  // Readout group 2, regions 8 to 11
  readout_group u_group2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .region_addr(region_addr[191:128]),
    .region_valid(region_valid[11:8]),
    .region_frame_end(region_frame_end[11:8]),
    .region_ready(region_ready[11:8]),
    .grp_valid(group_valid[2]),
    .grp_word(group_word[2]),
    .grp_credit(group_credit[2]),
    .open_frame(group_open_frame[2]),
    .throttle(group_throttle[2]),
    .region_enable(group_region_enable[2]),
    .bist_start(group_bist_start[2]),
    .bist_done(group_bist_done[2]),
    .bist_fail(group_bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  // Readout group 3, regions 12 to 15
  readout_group u_group3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .region_addr(region_addr[255:192]),
    .region_valid(region_valid[15:12]),
    .region_frame_end(region_frame_end[15:12]),
    .region_ready(region_ready[15:12]),
    .grp_valid(group_valid[3]),
    .grp_word(group_word[3]),
    .grp_credit(group_credit[3]),
    .open_frame(group_open_frame[3]),
    .throttle(group_throttle[3]),
    .region_enable(group_region_enable[3]),
    .bist_start(group_bist_start[3]),
    .bist_done(group_bist_done[3]),
    .bist_fail(group_bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Top chains are stitched later in the flow
  assign scan_out[19:16] = '0;

  // Stream of group 0 to the frame builder
  stream_pipe #(
    .STAGES(GROUP_STAGES[0])
  ) u_stream0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(group_valid[0]),
    .in_word(group_word[0]),
    .out_valid(builder_valid[0]),
    .out_word(builder_word[0]),
    .credit_in(builder_credit[0]),
    .credit_out(group_credit[0])
  );

  // Stream of group 1 to the frame builder
  stream_pipe #(
    .STAGES(GROUP_STAGES[1])
  ) u_stream1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(group_valid[1]),
    .in_word(group_word[1]),
    .out_valid(builder_valid[1]),
    .out_word(builder_word[1]),
    .credit_in(builder_credit[1]),
    .credit_out(group_credit[1])
  );

  // Stream of group 2 to the frame builder
  stream_pipe #(
    .STAGES(GROUP_STAGES[2])
  ) u_stream2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(group_valid[2]),
    .in_word(group_word[2]),
    .out_valid(builder_valid[2]),
    .out_word(builder_word[2]),
    .credit_in(builder_credit[2]),
    .credit_out(group_credit[2])
  );

  // Stream of group 3 to the frame builder
  stream_pipe #(
    .STAGES(GROUP_STAGES[3])
  ) u_stream3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_valid(group_valid[3]),
    .in_word(group_word[3]),
    .out_valid(builder_valid[3]),
    .out_word(builder_word[3]),
    .credit_in(builder_credit[3]),
    .credit_out(group_credit[3])
  );

  // Pipe frame state, configuration and BIST as deep as each partition's stream
  for (genvar g = 0; g < 4; g++) begin : g_partition_pipe

    localparam int STAGES = GROUP_STAGES[g];

    logic [STAGES-1:0][7:0] open_frame_stage;
    logic [STAGES-1:0] throttle_stage;
    logic [STAGES-1:0][3:0] region_enable_stage;
    logic [STAGES-1:0] bist_start_stage;
    logic [STAGES-1:0] bist_done_stage;
    logic [STAGES-1:0][3:0] bist_fail_stage;

    // Reset the enables high to match the register, so no region sees a false re-enable
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        open_frame_stage <= '0;
        throttle_stage <= '0;
        region_enable_stage <= '1;
        bist_start_stage <= '0;
        bist_done_stage <= '0;
        bist_fail_stage <= '0;
      end else begin
        open_frame_stage[0] <= open_frame;
        throttle_stage[0] <= throttle;
        region_enable_stage[0] <= region_enable[4*g +: 4];
        bist_start_stage[0] <= bist_start;
        bist_done_stage[0] <= group_bist_done[g];
        bist_fail_stage[0] <= group_bist_fail[g];
        for (int s = 1; s < STAGES; s++) begin
          open_frame_stage[s] <= open_frame_stage[s-1];
          throttle_stage[s] <= throttle_stage[s-1];
          region_enable_stage[s] <= region_enable_stage[s-1];
          bist_start_stage[s] <= bist_start_stage[s-1];
          bist_done_stage[s] <= bist_done_stage[s-1];
          bist_fail_stage[s] <= bist_fail_stage[s-1];
        end
      end
    end

    assign group_open_frame[g] = open_frame_stage[STAGES-1];
    assign group_throttle[g] = throttle_stage[STAGES-1];
    assign group_region_enable[g] = region_enable_stage[STAGES-1];
    assign group_bist_start[g] = bist_start_stage[STAGES-1];
    assign returned_bist_done[g] = bist_done_stage[STAGES-1];
    assign returned_bist_fail[g] = bist_fail_stage[STAGES-1];

  end

  // Decode timing commands
  timing_decoder u_timing_decoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .timing_cmd(timing_cmd),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .orbit(orbit)
  );

  // Carry decoded commands and enables from the left end to the centre
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      builder_strobe <= 1'b0;
      builder_orbit_reset <= 1'b0;
      builder_parity_error <= 1'b0;
      builder_region_enable <= '1;
    end else begin
      builder_strobe <= strobe;
      builder_orbit_reset <= orbit_reset;
      builder_parity_error <= parity_error;
      builder_region_enable <= region_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    builder_strobe_orbit <= strobe_orbit;
    buffer_throttle_high <= throttle_high;
    buffer_throttle_low <= throttle_low;
  end

  // Merge the group streams into frames
  frame_builder u_frame_builder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .group_valid(builder_valid),
    .group_word(builder_word),
    .group_credit(builder_credit),
    .open_frame(open_frame),
    .region_enable(builder_region_enable),
    .strobe(builder_strobe),
    .strobe_orbit(builder_strobe_orbit),
    .orbit_reset(builder_orbit_reset),
    .parity_error(builder_parity_error),
    .buffer_free(free_words),
    .throttle(throttle),
    .buffer_write(buffer_write),
    .buffer_word(buffer_word),
    .frame_number(frame_number),
    .strobe_count(strobe_count),
    .orbit_suspect(orbit_suspect),
    .stale_word(stale_word),
    .late_word(late_word),
    .orbit_flagged(orbit_flagged),
    .end_valid(end_valid),
    .end_region(end_region),
    .end_clusters(end_clusters),
    .end_dropped(end_dropped)
  );

  // Packet buffer
  packet_buffer u_packet_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(buffer_write),
    .write_word(buffer_word),
    .free_words(free_words),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .throttle_high(buffer_throttle_high),
    .throttle_low(buffer_throttle_low),
    .throttle(throttle),
    .level(buffer_level),
    .bist(buffer_bist),
    .bist_a_data(buffer_bist_a_data),
    .bist_b_data(buffer_bist_b_data)
  );

  // Memory BIST of the packet buffer banks
  memory_bist #(
    .ADDR_W(9),
    .COUNT(4)
  ) u_buffer_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(bist_start),
    .done(buffer_bist_done),
    .fail(buffer_bist_fail),
    .request(buffer_bist),
    .a_data(buffer_bist_a_data),
    .b_data(buffer_bist_b_data)
  );

  // Links
  link_encoder u_link_encoder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link0_busy(link0_busy),
    .link1_busy(link1_busy),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .link0_word(link0_word),
    .link1_word(link1_word)
  );

  // Carry status from the centre to the registers at the left end
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_frame_number <= '0;
      status_strobe_count <= '0;
      status_orbit_suspect <= 1'b0;
      status_stale_word <= 1'b0;
      status_late_word <= 1'b0;
      status_orbit_flagged <= 1'b0;
      status_end_valid <= 1'b0;
      status_end_region <= '0;
      status_end_clusters <= '0;
      status_end_dropped <= '0;
      status_throttle <= 1'b0;
      status_buffer_level <= '0;
    end else begin
      status_frame_number <= frame_number;
      status_strobe_count <= strobe_count;
      status_orbit_suspect <= orbit_suspect;
      status_stale_word <= stale_word;
      status_late_word <= late_word;
      status_orbit_flagged <= orbit_flagged;
      status_end_valid <= end_valid;
      status_end_region <= end_region;
      status_end_clusters <= end_clusters;
      status_end_dropped <= end_dropped;
      status_throttle <= throttle;
      status_buffer_level <= buffer_level;
    end
  end

  // Registers, register port, TAP and BIST sequencer
  top_control #(
    .METAL_REVISION(METAL_REVISION)
  ) u_top_control (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .frame_number(status_frame_number),
    .throttle(status_throttle),
    .orbit_suspect(status_orbit_suspect),
    .buffer_level(status_buffer_level),
    .strobe_count(status_strobe_count),
    .orbit(orbit),
    .parity_error(parity_error),
    .stale_word(status_stale_word),
    .late_word(status_late_word),
    .orbit_flagged(status_orbit_flagged),
    .end_valid(status_end_valid),
    .end_region(status_end_region),
    .end_clusters(status_end_clusters),
    .end_dropped(status_end_dropped),
    .bist_start(bist_start),
    .bist_done({buffer_bist_done, returned_bist_done}),
    .bist_fail({buffer_bist_fail, returned_bist_fail})
  );

endmodule

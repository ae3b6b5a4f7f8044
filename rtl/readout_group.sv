// Readout group partition

module readout_group
  import rdo_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  // Region ports, top edge
  input  logic [63:0] region_addr,
  input  logic [3:0] region_valid,
  input  logic [3:0] region_frame_end,
  output logic [3:0] region_ready,

  // Group stream, bottom edge
  output logic grp_valid,
  output logic [33:0] grp_word,
  input  logic grp_credit,

  // Frame builder state and configuration
  input  logic [7:0] open_frame,
  input  logic throttle,
  input  logic [3:0] region_enable,

  // Memory BIST
  input  logic bist_start,
  output logic bist_done,
  output logic [3:0] bist_fail,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic group_rst_n;

  logic [7:0] open_frame_q;
  logic throttle_q;
  logic [3:0] region_enable_q;
  logic credit_q;
  logic bist_start_q;

  logic [3:0] head_valid;
  logic [3:0][31:0] head_word;
  logic [3:0] head_pop;

  bist_request_t bist_request;
  logic bist_done_engine;
  logic [3:0] bist_fail_engine;
  logic [3:0][31:0] bist_a_data;
  logic [3:0][31:0] bist_b_data;

  // Re-time the reset released at the top
  reset_synchronizer u_reset (
    .clk(clk_core),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(group_rst_n)
  );

  // Capture the inputs from the top at their pins
  always_ff @(posedge clk_core or negedge group_rst_n) begin
    if (!group_rst_n) begin
      open_frame_q <= '0;
      throttle_q <= 1'b0;
      region_enable_q <= '1;
      credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      open_frame_q <= open_frame;
      throttle_q <= throttle;
      region_enable_q <= region_enable;
      credit_q <= grp_credit;
      bist_start_q <= bist_start;
    end
  end

  // Region units, each under its own pins
  region_unit u_region0 (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .scan_en(scan_en),
    .port_addr(region_addr[15:0]),
    .port_valid(region_valid[0]),
    .port_frame_end(region_frame_end[0]),
    .port_ready(region_ready[0]),
    .enable(region_enable_q[0]),
    .throttle(throttle_q),
    .open_frame(open_frame_q),
    .head_valid(head_valid[0]),
    .head_word(head_word[0]),
    .head_pop(head_pop[0]),
    .bist(bist_request),
    .bist_a_data(bist_a_data[0]),
    .bist_b_data(bist_b_data[0])
  );

  region_unit u_region1 (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .scan_en(scan_en),
    .port_addr(region_addr[31:16]),
    .port_valid(region_valid[1]),
    .port_frame_end(region_frame_end[1]),
    .port_ready(region_ready[1]),
    .enable(region_enable_q[1]),
    .throttle(throttle_q),
    .open_frame(open_frame_q),
    .head_valid(head_valid[1]),
    .head_word(head_word[1]),
    .head_pop(head_pop[1]),
    .bist(bist_request),
    .bist_a_data(bist_a_data[1]),
    .bist_b_data(bist_b_data[1])
  );

  region_unit u_region2 (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .scan_en(scan_en),
    .port_addr(region_addr[47:32]),
    .port_valid(region_valid[2]),
    .port_frame_end(region_frame_end[2]),
    .port_ready(region_ready[2]),
    .enable(region_enable_q[2]),
    .throttle(throttle_q),
    .open_frame(open_frame_q),
    .head_valid(head_valid[2]),
    .head_word(head_word[2]),
    .head_pop(head_pop[2]),
    .bist(bist_request),
    .bist_a_data(bist_a_data[2]),
    .bist_b_data(bist_b_data[2])
  );

  region_unit u_region3 (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .scan_en(scan_en),
    .port_addr(region_addr[63:48]),
    .port_valid(region_valid[3]),
    .port_frame_end(region_frame_end[3]),
    .port_ready(region_ready[3]),
    .enable(region_enable_q[3]),
    .throttle(throttle_q),
    .open_frame(open_frame_q),
    .head_valid(head_valid[3]),
    .head_word(head_word[3]),
    .head_pop(head_pop[3]),
    .bist(bist_request),
    .bist_a_data(bist_a_data[3]),
    .bist_b_data(bist_b_data[3])
  );

  // Merge the four FIFO heads into the group stream
  group_arbiter u_arbiter (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .open_frame(open_frame_q),
    .credit_return(credit_q),
    .out_valid(grp_valid),
    .out_word(grp_word)
  );

  // Test the four FIFO SRAMs
  memory_bist #(
    .ADDR_W(FIFO_ADDR_W),
    .COUNT(GROUP_REGIONS)
  ) u_bist (
    .clk(clk_core),
    .rst_n(group_rst_n),
    .test_mode(test_mode),
    .start(bist_start_q),
    .done(bist_done_engine),
    .fail(bist_fail_engine),
    .request(bist_request),
    .a_data(bist_a_data),
    .b_data(bist_b_data)
  );

  always_ff @(posedge clk_core or negedge group_rst_n) begin
    if (!group_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_done_engine;
      bist_fail <= bist_fail_engine;
    end
  end

  // Leave the chains open until they are stitched in the layout
  assign scan_out = '0;

endmodule

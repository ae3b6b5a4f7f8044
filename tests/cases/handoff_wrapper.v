// Integration wrapper of the hand-off block

module handoff_wrapper (
  clk_core, rst_core_n, region_addr, region_valid, region_frame_end, region_ready, timing_cmd,
  link1_busy, link0_word, link1_word,
  clk_reg, rst_reg_n, reg_we, reg_addr, reg_wdata, reg_rdata,
  tck, tdi, trst_n,
  scan_en, test_mode, scan_in, scan_out
);
  input clk_core;
  input rst_core_n;
  input [255:0] region_addr;
  input [15:1] region_valid;
  input [15:0] region_frame_end;
  output [15:1] region_ready;
  input [3:1] timing_cmd;
  input link1_busy;
  output [19:1] link0_word;
  output [18:0] link1_word;
  input clk_reg;
  input rst_reg_n;
  input reg_we;
  input [7:1] reg_addr;
  input [15:0] reg_wdata;
  output [15:1] reg_rdata;
  input tck;
  input tdi;
  input trst_n;
  input scan_en;
  input test_mode;
  input [19:0] scan_in;
  output [19:0] scan_out;

  wire keep_high;
  wire block_link0_busy;
  wire block_timing_cmd0;
  wire block_region_valid0;
  wire block_link0_word0;
  wire block_link1_word19;
  wire block_region_ready0;
  wire block_reg_req;
  wire block_reg_addr0;
  wire block_reg_ack;
  wire block_reg_rdata0;
  wire block_tms;
  wire block_tdo;

  sg13g2_tiehi u_keep_high (.L_HI(keep_high));

  // Registers of the surrounding chip stand on a few pins, whose chip-side ports are left out. The others pass through.

  // Core clock: busy, command and region inputs launched here
  sg13g2_dfrbpq_1 u_launch_link0_busy (.CLK(clk_core), .RESET_B(keep_high), .D(keep_high), .Q(block_link0_busy));
  sg13g2_dfrbpq_1 u_launch_timing_cmd0 (.CLK(clk_core), .RESET_B(keep_high), .D(keep_high), .Q(block_timing_cmd0));
  sg13g2_dfrbpq_1 u_launch_region_valid0 (.CLK(clk_core), .RESET_B(keep_high), .D(keep_high), .Q(block_region_valid0));

  // Core clock: link words and ready captured here
  sg13g2_dfrbpq_1 u_capture_link0_word0 (.CLK(clk_core), .RESET_B(keep_high), .D(block_link0_word0), .Q());
  sg13g2_dfrbpq_1 u_capture_link1_word19 (.CLK(clk_core), .RESET_B(keep_high), .D(block_link1_word19), .Q());
  sg13g2_dfrbpq_1 u_capture_region_ready0 (.CLK(clk_core), .RESET_B(keep_high), .D(block_region_ready0), .Q());

  // Register clock: request and address in, acknowledge and read data out
  sg13g2_dfrbpq_1 u_launch_reg_req (.CLK(clk_reg), .RESET_B(keep_high), .D(keep_high), .Q(block_reg_req));
  sg13g2_dfrbpq_1 u_launch_reg_addr0 (.CLK(clk_reg), .RESET_B(keep_high), .D(keep_high), .Q(block_reg_addr0));
  sg13g2_dfrbpq_1 u_capture_reg_ack (.CLK(clk_reg), .RESET_B(keep_high), .D(block_reg_ack), .Q());
  sg13g2_dfrbpq_1 u_capture_reg_rdata0 (.CLK(clk_reg), .RESET_B(keep_high), .D(block_reg_rdata0), .Q());

  // Test clock: mode select in, data out
  sg13g2_dfrbpq_1 u_launch_tms (.CLK(tck), .RESET_B(keep_high), .D(keep_high), .Q(block_tms));
  sg13g2_dfrbpq_1 u_capture_tdo (.CLK(tck), .RESET_B(keep_high), .D(block_tdo), .Q());

  montilla_rdo u_block (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .region_addr(region_addr),
    .region_valid({region_valid[15:1], block_region_valid0}),
    .region_frame_end(region_frame_end),
    .region_ready({region_ready[15:1], block_region_ready0}),
    .timing_cmd({timing_cmd[3:1], block_timing_cmd0}),
    .link0_busy(block_link0_busy),
    .link1_busy(link1_busy),
    .link0_word({link0_word[19:1], block_link0_word0}),
    .link1_word({block_link1_word19, link1_word[18:0]}),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(block_reg_req),
    .reg_we(reg_we),
    .reg_addr({reg_addr[7:1], block_reg_addr0}),
    .reg_wdata(reg_wdata),
    .reg_ack(block_reg_ack),
    .reg_rdata({reg_rdata[15:1], block_reg_rdata0}),
    .tck(tck),
    .tms(block_tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(block_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule

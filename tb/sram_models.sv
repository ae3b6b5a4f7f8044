// Two-port SRAM models with faults

// Faults of one macro, applied to what its core takes in and gives out
module sram_fault_site #(
  parameter int ADDR_W = 8
) (
  input  int sram,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [ADDR_W-1:0] a_bist_addr,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [ADDR_W-1:0] b_bist_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] a_dout,
  input  logic [31:0] b_dout,
  output logic [ADDR_W-1:0] a_addr_seen,
  output logic [ADDR_W-1:0] a_bist_addr_seen,
  output logic [ADDR_W-1:0] b_addr_seen,
  output logic [ADDR_W-1:0] b_bist_addr_seen,
  output logic [31:0] a_din_seen,
  output logic [31:0] a_bist_din_seen,
  output logic [31:0] b_din_seen,
  output logic [31:0] b_bist_din_seen,
  output logic [31:0] a_dout_seen,
  output logic [31:0] b_dout_seen
);
  import sram_fault_pkg::*;

  logic known;
  logic [ADDR_W-1:0] address_mask_here;
  logic [ADDR_W-1:0] address_value_here;
  logic [ADDR_W-1:0] cell_address_here;
  logic [31:0] cell_mask_here;
  logic [31:0] cell_value_here;
  logic [31:0] read_mask_here;
  logic [31:0] read_value_here;
  logic [1:0] read_ports_here;

  // Select this macro's faults; a macro whose number is unknown stays fault-free
  assign known = sram >= 0 && sram < SRAMS;
  assign address_mask_here = known ? address_mask[sram][ADDR_W-1:0] : '0;
  assign address_value_here = known ? address_value[sram][ADDR_W-1:0] : '0;
  assign cell_address_here = known ? cell_address[sram][ADDR_W-1:0] : '0;
  assign cell_mask_here = known ? cell_mask[sram] : '0;
  assign cell_value_here = known ? cell_value[sram] : '0;
  assign read_mask_here = known ? read_mask[sram] : '0;
  assign read_value_here = known ? read_value[sram] : '0;
  assign read_ports_here = known ? read_ports[sram] : '0;

  // Stick address bits on every address pin, so they hold whichever one the core's multiplexer takes
  assign a_addr_seen = (a_addr & ~address_mask_here) | (address_value_here & address_mask_here);
  assign a_bist_addr_seen = (a_bist_addr & ~address_mask_here) | (address_value_here & address_mask_here);
  assign b_addr_seen = (b_addr & ~address_mask_here) | (address_value_here & address_mask_here);
  assign b_bist_addr_seen = (b_bist_addr & ~address_mask_here) | (address_value_here & address_mask_here);

  // Write the stuck value into the faulty cell at every write to its address
  assign a_din_seen = a_addr_seen == cell_address_here ?
                      (a_din & ~cell_mask_here) | (cell_value_here & cell_mask_here) : a_din;
  assign a_bist_din_seen = a_bist_addr_seen == cell_address_here ?
                           (a_bist_din & ~cell_mask_here) | (cell_value_here & cell_mask_here) : a_bist_din;
  assign b_din_seen = b_addr_seen == cell_address_here ?
                      (b_din & ~cell_mask_here) | (cell_value_here & cell_mask_here) : b_din;
  assign b_bist_din_seen = b_bist_addr_seen == cell_address_here ?
                           (b_bist_din & ~cell_mask_here) | (cell_value_here & cell_mask_here) : b_bist_din;

  // Stick read data bits after the core's output registers
  assign a_dout_seen = read_ports_here[0] ? (a_dout & ~read_mask_here) | (read_value_here & read_mask_here) : a_dout;
  assign b_dout_seen = read_ports_here[1] ? (b_dout & ~read_mask_here) | (read_value_here & read_mask_here) : b_dout;

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [7:0] A_ADDR,
  input  [31:0] A_DIN,
  input  A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [7:0] A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [7:0] B_ADDR,
  input  [31:0] B_DIN,
  input  B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [7:0] B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  int sram = -1;
  wire [7:0] a_addr;
  wire [7:0] a_bist_addr;
  wire [7:0] b_addr;
  wire [7:0] b_bist_addr;
  wire [31:0] a_din;
  wire [31:0] a_bist_din;
  wire [31:0] b_din;
  wire [31:0] b_bist_din;
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  initial
    sram = sram_fault_pkg::sram_number($sformatf("%m"));

  sram_fault_site #(
    .ADDR_W(8)
  ) u_faults (
    .sram(sram),
    .a_addr(A_ADDR),
    .a_bist_addr(A_BIST_ADDR),
    .b_addr(B_ADDR),
    .b_bist_addr(B_BIST_ADDR),
    .a_din(A_DIN),
    .a_bist_din(A_BIST_DIN),
    .b_din(B_DIN),
    .b_bist_din(B_BIST_DIN),
    .a_dout(a_dout),
    .b_dout(b_dout),
    .a_addr_seen(a_addr),
    .a_bist_addr_seen(a_bist_addr),
    .b_addr_seen(b_addr),
    .b_bist_addr_seen(b_bist_addr),
    .a_din_seen(a_din),
    .a_bist_din_seen(a_bist_din),
    .b_din_seen(b_din),
    .b_bist_din_seen(b_bist_din),
    .a_dout_seen(A_DOUT),
    .b_dout_seen(B_DOUT)
  );

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_MEN(A_MEN),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_BM(A_BM),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_DOUT(a_dout),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK),
    .B_CLK(B_CLK),
    .B_DLY(B_DLY),
    .B_MEN(B_MEN),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_BM(B_BM),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_DOUT(b_dout),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(B_BIST_BM),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_CLK(B_BIST_CLK)
  );

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  A_CLK,
  input  A_MEN,
  input  A_WEN,
  input  A_REN,
  input  [8:0] A_ADDR,
  input  [31:0] A_DIN,
  input  A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input  A_BIST_CLK,
  input  A_BIST_EN,
  input  A_BIST_MEN,
  input  A_BIST_WEN,
  input  A_BIST_REN,
  input  [8:0] A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input  B_CLK,
  input  B_MEN,
  input  B_WEN,
  input  B_REN,
  input  [8:0] B_ADDR,
  input  [31:0] B_DIN,
  input  B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input  B_BIST_CLK,
  input  B_BIST_EN,
  input  B_BIST_MEN,
  input  B_BIST_WEN,
  input  B_BIST_REN,
  input  [8:0] B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  int sram = -1;
  wire [8:0] a_addr;
  wire [8:0] a_bist_addr;
  wire [8:0] b_addr;
  wire [8:0] b_bist_addr;
  wire [31:0] a_din;
  wire [31:0] a_bist_din;
  wire [31:0] b_din;
  wire [31:0] b_bist_din;
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  initial
    sram = sram_fault_pkg::sram_number($sformatf("%m"));

  sram_fault_site #(
    .ADDR_W(9)
  ) u_faults (
    .sram(sram),
    .a_addr(A_ADDR),
    .a_bist_addr(A_BIST_ADDR),
    .b_addr(B_ADDR),
    .b_bist_addr(B_BIST_ADDR),
    .a_din(A_DIN),
    .a_bist_din(A_BIST_DIN),
    .b_din(B_DIN),
    .b_bist_din(B_BIST_DIN),
    .a_dout(a_dout),
    .b_dout(b_dout),
    .a_addr_seen(a_addr),
    .a_bist_addr_seen(a_bist_addr),
    .b_addr_seen(b_addr),
    .b_bist_addr_seen(b_bist_addr),
    .a_din_seen(a_din),
    .a_bist_din_seen(a_bist_din),
    .b_din_seen(b_din),
    .b_bist_din_seen(b_bist_din),
    .a_dout_seen(A_DOUT),
    .b_dout_seen(B_DOUT)
  );

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK(A_CLK),
    .A_DLY(A_DLY),
    .A_MEN(A_MEN),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_BM(A_BM),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_DOUT(a_dout),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM(A_BIST_BM),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_CLK(A_BIST_CLK),
    .B_CLK(B_CLK),
    .B_DLY(B_DLY),
    .B_MEN(B_MEN),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_BM(B_BM),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_DOUT(b_dout),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM(B_BIST_BM),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_CLK(B_BIST_CLK)
  );

endmodule

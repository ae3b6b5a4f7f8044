// Montilla-RDO package

package rdo_pkg;

  // Sizing
  localparam int WINDOW_DEPTH = 18;
  localparam int REGIONS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_REGIONS = 4;

  // Word widths
  localparam int ADDR_W = 16;
  localparam int HITMAP_W = 7;
  localparam int TAG_W = 8;
  localparam int WORD_W = 32;
  localparam int GROUP_WORD_W = 34;
  localparam int SYMBOL_PAIR_W = 20;

  // Region FIFO and packet buffer
  localparam int FIFO_DEPTH = 256;
  localparam int FIFO_ADDR_W = 8;
  localparam int BUFFER_BANKS = 4;
  localparam int BANK_ADDR_W = 9;
  localparam int BUFFER_DEPTH = 2048;
  localparam int BUFFER_ADDR_W = 11;

  // Region-end word counters
  localparam int DUPLICATE_W = 4;
  localparam int DROPPED_W = 8;
  localparam int CLUSTERS_W = 8;

  // Frame builder buffer per group, and the credits that match it
  localparam int GROUP_BUFFER_DEPTH = 8;

  // Frame tags may run at most this far ahead of the open frame
  localparam int TAG_LEAD_LIMIT = 120;

  // Packet word kinds
  localparam logic [1:0] KIND_CLUSTER = 2'b00;
  localparam logic [1:0] KIND_REGION_END = 2'b01;
  localparam logic [1:0] KIND_HEADER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  // Identification
  localparam logic [15:0] CHIP_ID = 16'h52D0;
  // Base-layer revision, fixed in the RTL; the metal revision comes from the tie pairs of revision_bit
  localparam logic [7:0] BASE_REVISION = 8'd2;
  // IDCODE below its version field (bits 31 to 28), which carries the metal revision's low four bits
  localparam logic [27:0] JTAG_IDCODE_BASE = 28'h052_D001;

  // BIST request to a group of SRAMs, driven by one engine
  typedef struct packed {
    logic enable;
    logic a_men;
    logic a_wen;
    logic a_ren;
    logic [BANK_ADDR_W-1:0] a_addr;
    logic [WORD_W-1:0] a_data;
    logic b_men;
    logic b_wen;
    logic b_ren;
    logic [BANK_ADDR_W-1:0] b_addr;
    logic [WORD_W-1:0] b_data;
  } bist_request_t;

  // FIFO cluster word
  function automatic logic [WORD_W-1:0] cluster_word(
    input logic [ADDR_W-1:0] address,
    input logic [HITMAP_W-1:0] hitmap,
    input logic [TAG_W-1:0] tag
  );
    return {1'b0, address, hitmap, tag};
  endfunction

  // FIFO region-end word
  function automatic logic [WORD_W-1:0] region_end_word(
    input logic resynchronized,
    input logic disabled,
    input logic truncated,
    input logic [DUPLICATE_W-1:0] duplicates,
    input logic [DROPPED_W-1:0] dropped,
    input logic [CLUSTERS_W-1:0] clusters,
    input logic [TAG_W-1:0] tag
  );
    return {1'b1, resynchronized, disabled, truncated, duplicates, dropped, clusters, tag};
  endfunction

  // Signed distance from b to a, modulo 256
  function automatic logic signed [TAG_W-1:0] tag_distance(
    input logic [TAG_W-1:0] a,
    input logic [TAG_W-1:0] b
  );
    return $signed(a - b);
  endfunction

endpackage

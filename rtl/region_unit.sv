// Region unit

module region_unit
  import rdo_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Region port, straight from the partition pins
  input  logic [15:0] port_addr,
  input  logic port_valid,
  input  logic port_frame_end,
  output logic port_ready,

  // Registered at the partition pins
  input  logic enable,
  input  logic throttle,
  input  logic [7:0] open_frame,

  // FIFO head towards the group arbiter
  output logic head_valid,
  output logic [31:0] head_word,
  input  logic head_pop,

  // Memory BIST of the FIFO SRAM
  input  bist_request_t bist,
  output logic [31:0] bist_a_data,
  output logic [31:0] bist_b_data
);

  logic accept;
  logic accept_end;
  logic hold;

  assign accept = port_valid & port_ready;
  assign accept_end = accept & port_frame_end;

  // Track the enable state of the frame at the port
  logic frame_disabled;
  logic frame_resynchronized;
  logic disabled_now;

  assign disabled_now = frame_disabled | ~enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_disabled <= 1'b0;
      frame_resynchronized <= 1'b0;
    end else if (accept_end) begin
      frame_disabled <= ~enable;
      frame_resynchronized <= disabled_now & enable;
    end else begin
      frame_disabled <= disabled_now;
    end
  end

  // Capture the transfer, leaving a bubble for a discarded hit. The register holds while
  // the update stage waits for an end marker's room, and no transfer can arrive then,
  // because the room term below has already dropped ready.
  logic hit_valid;
  logic hit_frame_end;
  logic [ADDR_W-1:0] hit_addr;
  logic hit_disabled;
  logic hit_resynchronized;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_frame_end <= 1'b0;
      hit_disabled <= 1'b0;
      hit_resynchronized <= 1'b0;
    end else if (!hold) begin
      hit_valid <= accept & (port_frame_end | ~disabled_now);
      hit_frame_end <= port_frame_end;
      hit_disabled <= disabled_now;
      hit_resynchronized <= frame_resynchronized;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hit_addr <= port_addr;
    end
  end

  // Window and FIFO
  logic write_valid;
  logic [WORD_W-1:0] write_word;
  logic end_written;
  logic room_cluster;
  logic room_end;
  logic [FIFO_ADDR_W:0] level;
  logic window_empty;
  logic realign;
  logic realign_load;

  region_window #(
    .DEPTH(DEPTH)
  ) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_frame_end(hit_frame_end),
    .hit_addr(hit_addr),
    .hit_disabled(hit_disabled),
    .hit_resynchronized(hit_resynchronized),
    .hold(hold),
    .close_frame(realign),
    .load_frame(realign_load),
    .load_tag(open_frame),
    .empty(window_empty),
    .room_cluster(room_cluster),
    .room_end(room_end),
    .write_valid(write_valid),
    .write_word(write_word),
    .end_written(end_written)
  );

  region_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_word(write_word),
    .level(level),
    .room_cluster(room_cluster),
    .room_end(room_end),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .bist(bist),
    .bist_a_data(bist_a_data),
    .bist_b_data(bist_b_data)
  );

  // Count frame ends taken and region-end words owed. Both outcomes are summed from registers, and
  // the frame end at the port selects one through gates. A plain multiplexer let synthesis fold the
  // frame end back into the sums as a carry, which put the port in front of the whole adder.
  logic [TAG_W-1:0] port_frame;
  logic [FIFO_ADDR_W:0] owed;
  logic [TAG_W-1:0] frame_kept;
  logic [TAG_W-1:0] frame_ended;
  logic [FIFO_ADDR_W:0] owed_kept;
  logic [FIFO_ADDR_W:0] owed_ended;

  assign frame_kept = realign_load ? open_frame : port_frame;
  assign frame_ended = frame_kept + 1'b1;
  assign owed_kept = owed - end_written;
  assign owed_ended = owed + {{FIFO_ADDR_W{1'b0}}, ~end_written};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_frame <= '0;
      owed <= '0;
    end else begin
      port_frame <= (frame_ended & {TAG_W{accept_end}}) | (frame_kept & {TAG_W{~accept_end}});
      owed <= (owed_ended & {(FIFO_ADDR_W + 1){accept_end}}) | (owed_kept & {(FIFO_ADDR_W + 1){~accept_end}});
    end
  end

  // Bring a disabled region that has fallen 64 frames behind up to the open frame, so that its tags
  // can't wrap. First the window's open clusters are closed, and they leave with their old, stale
  // tag. Once the window is empty, the frame count and the drain tag take the open frame's number.
  logic behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= 1'b0;
    end else begin
      behind <= ~realign_load & (tag_distance(port_frame, open_frame) <= -64);
    end
  end

  assign realign = disabled_now & behind & (owed == '0) & ~hit_valid;
  assign realign_load = realign & window_empty;

  // Ready for the next cycle. Both outcomes of this cycle's transfer are prepared from
  // registers, so the port inputs pass through a multiplexer only.
  logic [FIFO_ADDR_W+1:0] claimed;
  logic room_after_hit;
  logic room_after_end;
  logic lead_after_hit;
  logic lead_after_end;
  logic ready_next;

  assign claimed = level + owed;
  assign room_after_hit = claimed < 10'(FIFO_DEPTH);
  assign room_after_end = claimed < 10'(FIFO_DEPTH - 1);
  assign lead_after_hit = tag_distance(port_frame + 8'd1, open_frame) < TAG_LEAD_LIMIT;
  assign lead_after_end = tag_distance(port_frame + 8'd2, open_frame) < TAG_LEAD_LIMIT;
  assign ready_next = ~throttle & (accept_end ? room_after_end & lead_after_end : room_after_hit & lead_after_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  // Check the port's invariants
  no_transfer_on_hold : assert property (@(posedge clk) disable iff (!rst_n) hold |-> ~accept);
  end_owed : assert property (@(posedge clk) disable iff (!rst_n) end_written |-> owed != '0);
  realign_quiet : assert property (@(posedge clk) disable iff (!rst_n) realign_load |-> ~write_valid);

endmodule

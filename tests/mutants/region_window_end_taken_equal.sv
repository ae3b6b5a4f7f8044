// Window with a frame end taken during hold beside the unit's own window

module region_window_end_taken_equal (
  input clk,
  input rst_n,
  input [15:0] port_addr,
  input port_valid,
  input port_frame_end,
  input enable,
  input throttle,
  input [7:0] open_frame,
  input head_pop,
  input [88:0] bist
);

  localparam DEPTH = 18;

  wire port_ready;
  wire head_valid;
  wire [31:0] head_word;
  wire [31:0] bist_a_data;
  wire [31:0] bist_b_data;

  // Start in reset and hold each reset for 150 ns
  reset_rule u_reset_rule (
    .clk(clk),
    .rst_n(rst_n),
    .edges(6'd19)
  );

  // Pop only a valid head, as the group arbiter does
  rule_implies u_pop_rule (
    .check(1'b0),
    .condition({63'b0, head_pop}),
    .consequence({63'b0, head_valid})
  );

  region_unit u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .port_addr(port_addr),
    .port_valid(port_valid),
    .port_frame_end(port_frame_end),
    .port_ready(port_ready),
    .enable(enable),
    .throttle(throttle),
    .open_frame(open_frame),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .bist(bist),
    .bist_a_data(bist_a_data),
    .bist_b_data(bist_b_data)
  );

  // Inputs of the unit's window, connected by the build
  wire unit_hit_valid;
  wire unit_hit_frame_end;
  wire [15:0] unit_hit_addr;
  wire unit_hit_disabled;
  wire unit_hit_resynchronized;
  wire unit_close_frame;
  wire unit_load_frame;
  wire unit_room_cluster;
  wire unit_room_end;

  // State and outputs of the unit's window, connected by the build
  wire [DEPTH-1:0] original_used;
  wire [DEPTH-1:0] original_current;
  wire [DEPTH-1:0] original_marker;
  wire [DEPTH*16-1:0] original_base;
  wire [DEPTH*7-1:0] original_hitmap;
  wire original_update_valid;
  wire original_update_frame_end;
  wire [15:0] original_update_addr;
  wire original_update_disabled;
  wire original_update_resynchronized;
  wire [DEPTH-1:0] original_update_equal;
  wire [DEPTH-1:0] original_update_near;
  wire [3:0] original_duplicates;
  wire [7:0] original_clusters;
  wire [7:0] original_dropped;
  wire original_truncated;
  wire [7:0] original_drain_tag;
  wire original_hold;
  wire original_empty;
  wire original_write_valid;
  wire [31:0] original_write_word;
  wire original_end_written;

  // State of the mutant window, connected by the build
  wire [DEPTH-1:0] mutant_used;
  wire [DEPTH-1:0] mutant_current;
  wire [DEPTH-1:0] mutant_marker;
  wire [DEPTH*16-1:0] mutant_base;
  wire [DEPTH*7-1:0] mutant_hitmap;
  wire mutant_update_valid;
  wire mutant_update_frame_end;
  wire [15:0] mutant_update_addr;
  wire mutant_update_disabled;
  wire mutant_update_resynchronized;
  wire [DEPTH-1:0] mutant_update_equal;
  wire [DEPTH-1:0] mutant_update_near;
  wire [3:0] mutant_duplicates;
  wire [7:0] mutant_clusters;
  wire [7:0] mutant_dropped;
  wire mutant_truncated;
  wire [7:0] mutant_drain_tag;
  wire mutant_hold;
  wire mutant_empty;
  wire mutant_write_valid;
  wire [31:0] mutant_write_word;
  wire mutant_end_written;

  // Run the mutant window on the inputs of the unit's own
  region_window_end_taken u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .hit_valid(unit_hit_valid),
    .hit_frame_end(unit_hit_frame_end),
    .hit_addr(unit_hit_addr),
    .hit_disabled(unit_hit_disabled),
    .hit_resynchronized(unit_hit_resynchronized),
    .hold(mutant_hold),
    .close_frame(unit_close_frame),
    .load_frame(unit_load_frame),
    .load_tag(open_frame),
    .empty(mutant_empty),
    .room_cluster(unit_room_cluster),
    .room_end(unit_room_end),
    .write_valid(mutant_write_valid),
    .write_word(mutant_write_word),
    .end_written(mutant_end_written)
  );

  // Start the registers without reset alike in both windows
  always @*
    if ($initstate)
      same_start : assume (original_base == mutant_base && original_hitmap == mutant_hitmap &&
                           original_update_addr == mutant_update_addr);

  // Assume the held frame end result of region_unit_held_end
  always @*
    if (rst_n)
      held_end_clean : assume (!(original_hold && original_update_valid && original_update_frame_end &&
                                 original_duplicates != 4'd0));

  always @*
    if (rst_n) begin
      // Check every output of the window, and the word whenever it is written
      outputs_equal : assert (original_hold == mutant_hold && original_empty == mutant_empty &&
                              original_write_valid == mutant_write_valid &&
                              original_end_written == mutant_end_written);
      word_equal : assert (!original_write_valid || original_write_word == mutant_write_word);
    end

  // Check both windows' state, in reset too. The mutant clears the entries' current flags while a
  // held end waits in the update stage, where the original's oldest entry is a marker.
  always @* begin
    marker_ended : assert ((original_used & original_marker & original_current) == {DEPTH{1'b0}});
    state_equal : assert (original_used == mutant_used && original_marker == mutant_marker &&
                          original_base == mutant_base && original_hitmap == mutant_hitmap &&
                          original_update_valid == mutant_update_valid &&
                          original_update_frame_end == mutant_update_frame_end &&
                          original_update_addr == mutant_update_addr &&
                          original_update_disabled == mutant_update_disabled &&
                          original_update_resynchronized == mutant_update_resynchronized &&
                          original_update_equal == mutant_update_equal &&
                          original_update_near == mutant_update_near &&
                          original_duplicates == mutant_duplicates && original_clusters == mutant_clusters &&
                          original_dropped == mutant_dropped && original_truncated == mutant_truncated &&
                          original_drain_tag == mutant_drain_tag);
    current_equal : assert (original_current == mutant_current ||
                            (original_update_valid && original_update_frame_end && mutant_current == {DEPTH{1'b0}} &&
                             !original_current[0]));
  end

endmodule

// Held frame end in the region unit

module region_unit_held_end (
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
  localparam LEVEL_W = 9;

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

  // Unit, window and FIFO state, connected to the flattened unit by the build
  wire probe_hold;
  wire probe_update_end;
  wire [3:0] probe_duplicates;
  wire [DEPTH-1:0] probe_used;
  wire [DEPTH-1:0] probe_current;
  wire [DEPTH-1:0] probe_marker;
  wire [LEVEL_W-1:0] probe_owed;
  wire probe_hit_valid;
  wire probe_hit_frame_end;
  wire [LEVEL_W-1:0] probe_level;
  wire probe_staged_valid;
  wire [LEVEL_W-1:0] probe_stored;
  wire probe_reading;
  wire probe_returning;
  wire [1:0] probe_queue_count;

  // Count the end markers in the window
  reg [4:0] markers;
  integer i;
  always @* begin
    markers = 5'd0;
    for (i = 0; i < DEPTH; i = i + 1)
      markers = markers + {4'd0, probe_used[i] & probe_marker[i]};
  end

  wire head_ended = probe_used[0] && !probe_current[0];
  wire window_full = probe_used[DEPTH-1];
  wire marker_present = (probe_used & probe_marker) != {DEPTH{1'b0}};
  wire [LEVEL_W-1:0] counted = probe_staged_valid + probe_stored + probe_reading + probe_returning + probe_queue_count;
  wire [2:0] queue_claimed = probe_queue_count + probe_reading + probe_returning;

  always @* begin
    if (rst_n) begin
      // Check that no frame end waits in a held window after duplicates of its frame
      held_end_clean : assert (!(probe_hold && probe_update_end && probe_duplicates != 4'd0));

      // Check the window's entry order: packed from index 0, ended entries below current ones
      used_packed : assert (((probe_used >> 1) & ~probe_used) == {DEPTH{1'b0}});
      current_on_top : assert (((probe_used >> 1) & ~(probe_current >> 1) & probe_current & probe_used) == {DEPTH{1'b0}});
      marker_ended : assert ((probe_used & probe_marker & probe_current) == {DEPTH{1'b0}});
      current_used : assert ((probe_current & ~probe_used) == {DEPTH{1'b0}});

      // Check the FIFO's count: every word from the write register to the queue, at most the depth
      level_bound : assert (probe_level <= 9'd256);
      level_count : assert (probe_level == counted && probe_stored <= 9'd256);
      queue_bound : assert (queue_claimed <= 3'd3);

      // Check that every frame end accepted and not yet written is owed
      owed_count : assert (probe_owed == markers + probe_update_end + (probe_hit_valid && probe_hit_frame_end));

      // Check that the port register is empty while the window holds, since ready fell with the room
      hold_port_empty : assert (!(probe_hold && probe_hit_valid));

      // Check that a full window behind ended entries after a duplicate means a full FIFO
      full_after_duplicate : assert (!(marker_present && probe_duplicates != 4'd0 && head_ended && window_full) ||
                                     probe_level >= 9'd254);
    end
  end

endmodule

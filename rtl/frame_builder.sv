// Frame builder

module frame_builder
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Group streams after their top pipelines
  input  logic [3:0] group_valid,
  input  logic [3:0][33:0] group_word,
  output logic [3:0] group_credit,
  output logic [7:0] open_frame,

  // Configuration
  input  logic [15:0] region_enable,

  // Decoded timing commands
  input  logic strobe,
  input  logic [23:0] strobe_orbit,
  input  logic orbit_reset,
  input  logic parity_error,

  // Packet buffer
  input  logic [11:0] buffer_free,
  input  logic throttle,
  output logic buffer_write,
  output logic [31:0] buffer_word,

  // Status
  output logic [15:0] frame_number,
  output logic [15:0] strobe_count,
  output logic orbit_suspect,
  output logic stale_word,
  output logic late_word,
  output logic orbit_flagged,
  output logic end_valid,
  output logic [3:0] end_region,
  output logic [7:0] end_clusters,
  output logic [7:0] end_dropped
);

  typedef enum logic [1:0] {
    CLOSED,
    HEADER,
    SECTIONS,
    TRAILER
  } phase_t;

  typedef enum logic [2:0] {
    WRITE_NONE,
    WRITE_HEADER_FRAME,
    WRITE_HEADER_ORBIT,
    WRITE_DISABLED_END,
    WRITE_GROUP,
    WRITE_TRAILER_MASK,
    WRITE_TRAILER_COUNT
  } action_t;

  // Group buffer heads
  logic [3:0] head_valid;
  logic [3:0][33:0] head_word;
  logic [3:0] head_pop;
  logic [3:0][3:0] head_region;
  logic [3:0] head_current;
  logic [3:0] head_stale;
  logic [3:0] head_ended;
  logic [3:0] head_late;
  logic [3:0] head_silent;
  logic [3:0] head_ready;

  // Frame state
  phase_t phase;
  logic [15:0] ended;
  logic [4:0] unended;
  logic [15:0] truncated;
  logic [15:0] word_count;
  logic parity_seen;
  logic late_seen;
  logic stale_seen;
  logic throttle_seen;
  logic [23:0] header_orbit;
  logic [1:0] pointer;

  // Orbit table
  logic strobe_arrived;
  logic strobe_present;
  logic entry_overwritten;
  logic [23:0] frame_orbit;
  logic count_missing;

  // Packet buffer room
  logic [5:0] room_bound;
  logic room;

  // Decisions of the cycle
  action_t action;
  logic [15:0] pending_disabled;
  logic [3:0] disabled_region;
  logic [1:0] granted;
  logic stale_found;
  logic [1:0] stale_group;
  logic late_found;
  logic [1:0] late_group;
  logic [33:0] granted_word;
  logic [3:0] granted_region;
  logic end_written;
  logic [3:0] written_region;
  logic written_truncated;
  logic [31:0] next_word;

  // Buffer each group stream
  for (genvar g = 0; g < 4; g++) begin : g_group

    frame_group_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(group_valid[g]),
      .in_word(group_word[g]),
      .head_valid(head_valid[g]),
      .head_word(head_word[g]),
      .pop(head_pop[g])
    );

    assign head_region[g] = {2'(g), head_word[g][33:32]};

    // Classify the head against the open frame
    assign head_current[g] = head_valid[g] && (head_word[g][TAG_W-1:0] == open_frame);
    assign head_stale[g] = head_valid[g] && (tag_distance(head_word[g][TAG_W-1:0], open_frame) < 0);
    assign head_ended[g] = ended[head_region[g]];
    assign head_late[g] = head_current[g] && head_ended[g];

    // Drop a disabled region's own end words without a count, because it sends one every frame
    assign head_silent[g] = (head_stale[g] || head_late[g]) && head_word[g][31] && head_word[g][29];
    assign head_ready[g] = head_current[g] && !head_ended[g];

    // Check that no word runs ahead of the open frame
    no_newer_word : assert property (
      @(posedge clk) disable iff (!rst_n)
      group_valid[g] |-> (tag_distance(group_word[g][TAG_W-1:0], open_frame) <= 0)
    );

  end

  assign group_credit = head_pop;
  assign open_frame = frame_number[TAG_W-1:0];

  // Strobe count, orbit table and suspect state
  orbit_table u_orbit_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .frame_number(frame_number),
    .count_missing(count_missing),
    .frame_advance(phase == TRAILER),
    .strobe_arrived(strobe_arrived),
    .entry_overwritten(entry_overwritten),
    .frame_orbit(frame_orbit),
    .strobe_count(strobe_count),
    .suspect(orbit_suspect)
  );

  // Decide the room one cycle ahead, so the compare stays off the decision path. The bound covers
  // one word, every end word the builder may still write, both trailers, and the two latest writes
  // that the free count may not show yet, so it can keep one word more free than needed.
  assign room_bound = 6'd1 + ((phase == TRAILER) ? 6'd16 : 6'(unended)) + 6'd2 + 6'(buffer_write) + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (buffer_free >= 12'(room_bound));
    end
  end

  // Frame rules
  always_comb begin
    pending_disabled = ~region_enable & ~ended;

    // Open the next frame on its strobe or on its first word
    // Write the disabled regions' end words first, then the trailers once every section has ended
    // Otherwise grant a group word of the open frame, round robin
    action = WRITE_NONE;
    case (phase)
      CLOSED: begin
        if ((strobe_arrived || (head_ready != '0)) && room) begin
          action = WRITE_HEADER_FRAME;
        end
      end
      HEADER: begin
        if (room) begin
          action = WRITE_HEADER_ORBIT;
        end
      end
      SECTIONS: begin
        if (pending_disabled != '0) begin
          action = WRITE_DISABLED_END;
        end else if (ended == '1) begin
          action = WRITE_TRAILER_MASK;
        end else if ((head_ready != '0) && room) begin
          action = WRITE_GROUP;
        end
      end
      TRAILER: begin
        action = WRITE_TRAILER_COUNT;
      end
      default: begin
        action = WRITE_NONE;
      end
    endcase

    // Discard at most one stale and one late head a cycle, because each counter takes one pulse
    stale_found = 1'b0;
    stale_group = '0;
    late_found = 1'b0;
    late_group = '0;
    for (int g = 3; g >= 0; g--) begin
      if (head_stale[g] && !head_silent[g]) begin
        stale_found = 1'b1;
        stale_group = 2'(g);
      end
      if (head_late[g] && !head_silent[g]) begin
        late_found = 1'b1;
        late_group = 2'(g);
      end
    end
  end

  // A strobe decoded in the opening cycle is the frame's own, so it is neither missing nor counted twice
  assign strobe_present = strobe_arrived || strobe;
  assign count_missing = (action == WRITE_HEADER_FRAME) && !strobe_present;

  // Pick the lowest region still owed a disabled end word
  always_comb begin
    disabled_region = '0;
    for (int r = 15; r >= 0; r--) begin
      if (pending_disabled[r]) begin
        disabled_region = 4'(r);
      end
    end
  end

  // Pick the first ready group from the pointer on
  always_comb begin
    logic found;
    logic [1:0] candidate;
    found = 1'b0;
    granted = pointer;
    for (int k = 0; k < 4; k++) begin
      candidate = pointer + 2'(k);
      if (!found && head_ready[candidate]) begin
        found = 1'b1;
        granted = candidate;
      end
    end
  end

  always_comb begin
    head_pop = '0;
    if (action == WRITE_GROUP) begin
      head_pop[granted] = 1'b1;
    end
    if (stale_found) begin
      head_pop[stale_group] = 1'b1;
    end
    if (late_found) begin
      head_pop[late_group] = 1'b1;
    end
    head_pop = head_pop | head_silent;
  end

  assign granted_word = head_word[granted];
  assign granted_region = head_region[granted];

  // Form the packet word
  always_comb begin
    next_word = '0;
    case (action)
      WRITE_HEADER_FRAME: begin
        next_word = {3'b100, 10'b0, orbit_suspect, strobe_arrived && entry_overwritten, !strobe_present, frame_number};
      end
      WRITE_HEADER_ORBIT: begin
        next_word = {3'b101, 5'b0, header_orbit};
      end
      WRITE_DISABLED_END: begin
        next_word = {KIND_REGION_END, disabled_region, 2'b01, 21'b0, frame_number[2:0]};
      end
      WRITE_GROUP: begin
        next_word = {granted_word[31] ? KIND_REGION_END : KIND_CLUSTER, granted_region, granted_word[30:8], frame_number[2:0]};
      end
      WRITE_TRAILER_MASK: begin
        next_word = {3'b110, 13'b0, truncated};
      end
      WRITE_TRAILER_COUNT: begin
        next_word = {3'b111, 9'b0, parity_seen, late_seen, stale_seen, throttle_seen, (word_count == '1) ? word_count : word_count + 16'd1};
      end
      default: begin
        next_word = '0;
      end
    endcase
  end

  // Region-end words close their section
  assign end_written = (action == WRITE_DISABLED_END) || ((action == WRITE_GROUP) && granted_word[31]);
  assign written_region = (action == WRITE_DISABLED_END) ? disabled_region : granted_region;
  assign written_truncated = (action == WRITE_GROUP) && granted_word[28];

  // Step through the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= CLOSED;
      frame_number <= '0;
      pointer <= '0;
    end else begin
      case (action)
        WRITE_HEADER_FRAME: begin
          phase <= HEADER;
        end
        WRITE_HEADER_ORBIT: begin
          phase <= SECTIONS;
        end
        WRITE_TRAILER_MASK: begin
          phase <= TRAILER;
        end
        WRITE_TRAILER_COUNT: begin
          phase <= CLOSED;
          frame_number <= frame_number + 16'd1;
        end
        default: begin
        end
      endcase
      if (action == WRITE_GROUP) begin
        pointer <= granted + 2'd1;
      end
    end
  end

  // Track ended and truncated sections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= '0;
      unended <= 5'd16;
      truncated <= '0;
    end else if (action == WRITE_TRAILER_COUNT) begin
      ended <= '0;
      unended <= 5'd16;
      truncated <= '0;
    end else if (end_written) begin
      ended[written_region] <= 1'b1;
      unended <= unended - 5'd1;
      if (written_truncated) begin
        truncated[written_region] <= 1'b1;
      end
    end
  end

  // Count the frame's words and collect its error flags from the previous trailer on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      parity_seen <= 1'b0;
      late_seen <= 1'b0;
      stale_seen <= 1'b0;
      throttle_seen <= 1'b0;
    end else if (action == WRITE_TRAILER_COUNT) begin
      word_count <= '0;
      parity_seen <= parity_error;
      late_seen <= late_found;
      stale_seen <= stale_found;
      throttle_seen <= throttle;
    end else begin
      if ((action != WRITE_NONE) && (word_count != '1)) begin
        word_count <= word_count + 16'd1;
      end
      parity_seen <= parity_seen || parity_error;
      late_seen <= late_seen || late_found;
      stale_seen <= stale_seen || stale_found;
      throttle_seen <= throttle_seen || throttle;
    end
  end

  // Keep the orbit for the second header word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_orbit <= '0;
    end else if (action == WRITE_HEADER_FRAME) begin
      if (strobe_arrived) begin
        header_orbit <= entry_overwritten ? '0 : frame_orbit;
      end else begin
        header_orbit <= strobe ? strobe_orbit : '0;
      end
    end
  end

  // Drive the packet buffer and the status pulses from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      stale_word <= 1'b0;
      late_word <= 1'b0;
      orbit_flagged <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      buffer_write <= (action != WRITE_NONE);
      stale_word <= stale_found;
      late_word <= late_found;
      orbit_flagged <= (action == WRITE_HEADER_FRAME) && (orbit_suspect || !strobe_present || entry_overwritten);
      end_valid <= end_written;
    end
  end

  always_ff @(posedge clk) begin
    if (action != WRITE_NONE) begin
      buffer_word <= next_word;
    end
    if (end_written) begin
      end_region <= written_region;
      end_clusters <= (action == WRITE_GROUP) ? granted_word[15:8] : 8'd0;
      end_dropped <= (action == WRITE_GROUP) ? granted_word[23:16] : 8'd0;
    end
  end

  // Never write past the free count, counting the two latest writes that it may not show
  room_kept : assert property (
    @(posedge clk) disable iff (!rst_n)
    (action != WRITE_NONE) |-> ($past(buffer_free) >= 12'd1 + 12'(buffer_write) + 12'($past(buffer_write)))
  );

endmodule

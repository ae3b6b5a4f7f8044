// Region cluster window

module region_window
  import rdo_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Port register
  input  logic hit_valid,
  input  logic hit_frame_end,
  input  logic [ADDR_W-1:0] hit_addr,
  input  logic hit_disabled,
  input  logic hit_resynchronized,
  output logic hold,

  // Realignment of a region that has fallen behind
  input  logic close_frame,
  input  logic load_frame,
  input  logic [TAG_W-1:0] load_tag,
  output logic empty,

  // FIFO write port
  input  logic room_cluster,
  input  logic room_end,
  output logic write_valid,
  output logic [WORD_W-1:0] write_word,
  output logic end_written
);

  localparam int HIGH_W = ADDR_W - 3;

  // Entries, oldest at index 0. An end marker takes a slot of its own and carries
  // the section's flags and duplicate count in its hitmap field.
  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] current;
  logic [DEPTH-1:0] marker;
  logic [DEPTH-1:0][ADDR_W-1:0] base;
  logic [DEPTH-1:0][HITMAP_W-1:0] hitmap;

  // Update stage register
  logic update_valid;
  logic update_frame_end;
  logic [ADDR_W-1:0] update_addr;
  logic update_disabled;
  logic update_resynchronized;
  logic [DEPTH-1:0] update_equal;
  logic [DEPTH-1:0] update_near;

  // Section counters
  logic [DUPLICATE_W-1:0] duplicates;
  logic [CLUSTERS_W-1:0] clusters;
  logic [DROPPED_W-1:0] dropped;
  logic truncated;
  logic [TAG_W-1:0] drain_tag;

  // Compare the registered hit with every entry of its own frame
  logic [HIGH_W-1:0] hit_high_below;
  logic hit_high_nonzero;
  logic compare_hit;
  logic [DEPTH-1:0] compare_equal;
  logic [DEPTH-1:0] compare_near;
  logic [DEPTH-1:0] eligible;

  assign hit_high_below = hit_addr[ADDR_W-1:3] - 1'b1;
  assign hit_high_nonzero = |hit_addr[ADDR_W-1:3];
  assign compare_hit = hit_valid & ~hit_frame_end & ~(update_valid & update_frame_end);
  assign eligible = used & current & {DEPTH{compare_hit}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    logic same_high;
    logic next_high;
    assign same_high = base[i][ADDR_W-1:3] == hit_addr[ADDR_W-1:3];
    assign next_high = hit_high_nonzero & (base[i][ADDR_W-1:3] == hit_high_below);
    assign compare_equal[i] = eligible[i] & same_high & (hit_addr[2:0] == base[i][2:0]);
    assign compare_near[i] = eligible[i] & ((same_high & (hit_addr[2:0] > base[i][2:0])) | (next_high & (hit_addr[2:0] < base[i][2:0])));
  end

  // Forward the hit in the update stage, whose entry is not in the window yet
  logic forward_same_high;
  logic forward_next_high;
  logic forward_equal;
  logic forward_near;

  assign forward_same_high = update_addr[ADDR_W-1:3] == hit_addr[ADDR_W-1:3];
  assign forward_next_high = hit_high_nonzero & (update_addr[ADDR_W-1:3] == hit_high_below);
  assign forward_equal = compare_hit & forward_same_high & (hit_addr[2:0] == update_addr[2:0]);
  assign forward_near = compare_hit & ((forward_same_high & (hit_addr[2:0] > update_addr[2:0])) | (forward_next_high & (hit_addr[2:0] < update_addr[2:0])));

  // Classify the hit in the update stage
  logic update_hit;
  logic update_end;
  logic any_equal;
  logic any_near;
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] already;
  logic [DEPTH-1:0][HITMAP_W-1:0] merge_bits;
  logic duplicate;
  logic merge;
  logic opens;

  assign update_hit = update_valid & ~update_frame_end;
  assign update_end = update_valid & update_frame_end;
  assign any_equal = |update_equal;
  assign any_near = |update_near;

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    logic [2:0] offset;
    logic [HITMAP_W-1:0] bit_mask;
    if (i == 0) begin : g_oldest
      assign select[i] = update_near[i];
    end else begin : g_younger
      assign select[i] = update_near[i] & ~|update_near[i-1:0];
    end
    assign offset = update_addr[2:0] - base[i][2:0] - 3'd1;
    assign bit_mask = HITMAP_W'(1) << offset;
    assign merge_bits[i] = select[i] ? bit_mask : '0;
    assign already[i] = |(merge_bits[i] & hitmap[i]);
  end

  assign duplicate = update_hit & (any_equal | (any_near & |already));
  assign merge = update_hit & ~any_equal & any_near;
  assign opens = update_hit & ~any_equal & ~any_near;

  // Decide how the window changes
  logic full;
  logic head_ended;
  logic head_marker;
  logic blocked;
  logic direct_end;
  logic need_slot;
  logic end_taken;
  logic close_current;
  logic evict;
  logic remove;
  logic append;

  assign full = used[DEPTH-1];
  assign head_ended = used[0] & ~current[0];
  assign head_marker = used[0] & marker[0];
  assign blocked = head_marker & ~room_end;

  // An end with nothing in the window is written at once
  assign direct_end = update_end & ~used[0] & room_end;
  assign need_slot = opens | (update_end & ~direct_end);

  // Hold only while a full window waits behind an end marker that has no room
  assign hold = need_slot & full & blocked;
  assign end_taken = update_end & ~hold;

  // Close the head: drain an ended entry, close the oldest at its own frame end, or evict
  assign close_current = update_end & used[0] & current[0];
  assign evict = opens & full & current[0];
  assign remove = (head_ended & ~blocked) | close_current | evict;
  assign append = need_slot & ~hold;

  // Write port
  logic remove_cluster;
  logic remove_marker;
  logic cluster_written;
  logic cluster_dropped;
  logic end_resynchronized;
  logic end_disabled;
  logic [DUPLICATE_W-1:0] end_duplicates;

  assign remove_cluster = remove & ~marker[0];
  assign remove_marker = remove & marker[0];
  assign cluster_written = remove_cluster & room_cluster;
  assign cluster_dropped = remove_cluster & ~room_cluster;
  assign end_written = remove_marker | direct_end;
  assign write_valid = cluster_written | end_written;

  assign end_resynchronized = direct_end ? update_resynchronized : hitmap[0][5];
  assign end_disabled = direct_end ? update_disabled : hitmap[0][4];
  assign end_duplicates = direct_end ? duplicates : hitmap[0][3:0];
  assign write_word = end_written ?
    region_end_word(end_resynchronized, end_disabled, truncated, end_duplicates, dropped, clusters, drain_tag) :
    cluster_word(base[0], hitmap[0], drain_tag);

  // Merge, shift out the head and append at the new top
  logic [DEPTH-1:0] kept_used;
  logic [DEPTH-1:0] kept_current;
  logic [DEPTH-1:0] kept_marker;
  logic [DEPTH-1:0][ADDR_W-1:0] kept_base;
  logic [DEPTH-1:0][HITMAP_W-1:0] merged_hitmap;
  logic [DEPTH-1:0][HITMAP_W-1:0] kept_hitmap;
  logic [DEPTH-1:0] kept_equal;
  logic [DEPTH-1:0] kept_near;
  logic [DEPTH-1:0] slot;
  logic [HITMAP_W-1:0] new_hitmap;

  for (genvar i = 0; i < DEPTH; i++) begin : g_shift
    assign merged_hitmap[i] = hitmap[i] | (merge ? merge_bits[i] : '0);
    if (i == DEPTH - 1) begin : g_top
      assign kept_used[i] = ~remove & used[i];
      assign kept_current[i] = ~remove & current[i];
      assign kept_marker[i] = ~remove & marker[i];
      assign kept_base[i] = base[i];
      assign kept_hitmap[i] = merged_hitmap[i];
      assign kept_equal[i] = ~remove & compare_equal[i];
      assign kept_near[i] = ~remove & compare_near[i];
    end else begin : g_lower
      assign kept_used[i] = remove ? used[i+1] : used[i];
      assign kept_current[i] = remove ? current[i+1] : current[i];
      assign kept_marker[i] = remove ? marker[i+1] : marker[i];
      assign kept_base[i] = remove ? base[i+1] : base[i];
      assign kept_hitmap[i] = remove ? merged_hitmap[i+1] : merged_hitmap[i];
      assign kept_equal[i] = remove ? compare_equal[i+1] : compare_equal[i];
      assign kept_near[i] = remove ? compare_near[i+1] : compare_near[i];
    end
    if (i == 0) begin : g_bottom
      assign slot[i] = append & ~kept_used[i];
    end else begin : g_above
      assign slot[i] = append & ~kept_used[i] & kept_used[i-1];
    end
  end

  assign new_hitmap = update_end ? HITMAP_W'({update_resynchronized, update_disabled, duplicates}) : '0;

  // Update the entry state
  logic state_enable;
  logic state_clk;

  assign state_enable = remove | append | end_taken | close_frame;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      current <= '0;
      marker <= '0;
    end else begin
      used <= kept_used | slot;
      current <= (slot & {DEPTH{opens}} | kept_current & ~slot & {DEPTH{~end_taken}}) & {DEPTH{~close_frame}};
      marker <= slot & {DEPTH{update_end}} | kept_marker & ~slot;
    end
  end

  // Update each entry. The enable is formed from the registered match vector, never from this
  // cycle's compare. Each entry holds its registers in its own variables, because Verilator takes
  // an array written under a different gated clock per element for a signal with several drivers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [ADDR_W-1:0] entry_base;
    logic [HITMAP_W-1:0] entry_hitmap;

    // Open on a new hit, a shift or a merge. Nothing shifts into the top entry.
    if (i == DEPTH - 1) begin : g_top
      assign entry_enable = slot[i] | (merge & select[i]);
    end else begin : g_lower
      assign entry_enable = slot[i] | remove | (merge & select[i]);
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (slot[i]) begin
        entry_base <= update_addr;
        entry_hitmap <= new_hitmap;
      end else begin
        entry_base <= kept_base[i];
        entry_hitmap <= kept_hitmap[i];
      end
    end

    assign base[i] = entry_base;
    assign hitmap[i] = entry_hitmap;
  end

  assign empty = ~used[0] & ~update_valid;

  // Load the update stage, with the match vectors in the next window's order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_frame_end <= 1'b0;
      update_disabled <= 1'b0;
      update_resynchronized <= 1'b0;
      update_equal <= '0;
      update_near <= '0;
    end else if (!hold) begin
      update_valid <= hit_valid;
      update_frame_end <= hit_frame_end;
      update_disabled <= hit_disabled;
      update_resynchronized <= hit_resynchronized;
      update_equal <= kept_equal | slot & {DEPTH{opens & forward_equal}};
      update_near <= kept_near | slot & {DEPTH{opens & forward_near}};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      update_addr <= hit_addr;
    end
  end

  // Count the section's duplicates, clusters and dropped hits
  logic [2:0] head_hits;
  logic [DROPPED_W:0] dropped_sum;

  assign head_hits = 3'(hitmap[0][0]) + 3'(hitmap[0][1]) + 3'(hitmap[0][2]) + 3'(hitmap[0][3]) + 3'(hitmap[0][4]) + 3'(hitmap[0][5]) + 3'(hitmap[0][6]);
  assign dropped_sum = {1'b0, dropped} + (DROPPED_W + 1)'(head_hits) + 1'b1;

  // Gate the counters together, so each keeps its own load condition behind the gate
  logic section_enable;
  logic section_clk;

  assign section_enable = end_taken | load_frame | duplicate | end_written | cluster_written | cluster_dropped;

  clock_gate u_section_gate (
    .clk(clk),
    .enable(section_enable),
    .test_enable(scan_en),
    .gated_clk(section_clk)
  );

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n) begin
      duplicates <= '0;
    end else if (end_taken || load_frame) begin
      duplicates <= '0;
    end else if (duplicate & ~&duplicates) begin
      duplicates <= duplicates + 1'b1;
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n) begin
      clusters <= '0;
      dropped <= '0;
      truncated <= 1'b0;
      drain_tag <= '0;
    end else if (end_written) begin
      clusters <= '0;
      dropped <= '0;
      truncated <= 1'b0;
      drain_tag <= drain_tag + 1'b1;
    end else if (load_frame) begin
      clusters <= '0;
      dropped <= '0;
      truncated <= 1'b0;
      drain_tag <= load_tag;
    end else if (cluster_written) begin
      clusters <= clusters + CLUSTERS_W'(~&clusters);
    end else if (cluster_dropped) begin
      dropped <= dropped_sum[DROPPED_W] ? '1 : dropped_sum[DROPPED_W-1:0];
      truncated <= 1'b1;
    end
  end

  // Check the window's invariants
  used_packed : assert property (@(posedge clk) disable iff (!rst_n) ((used >> 1) & ~used) == '0);
  current_on_top : assert property (@(posedge clk) disable iff (!rst_n) ((used >> 1) & ~(current >> 1) & current & used) == '0);
  marker_ended : assert property (@(posedge clk) disable iff (!rst_n) (used & marker & current) == '0);
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) append |-> ~kept_used[DEPTH-1]);
  single_equal : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(update_equal));
  merge_kept : assert property (@(posedge clk) disable iff (!rst_n) merge |-> ~(remove & select[0]));
  load_empty : assert property (@(posedge clk) disable iff (!rst_n) load_frame |-> empty & ~write_valid);
  single_write : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({cluster_written, cluster_dropped, end_written}));

endmodule

// Strobe count and orbit table

module orbit_table #(
  // Width of the lead of strobes over the open frame (Montilla-RDO interface, section Timing commands)
  parameter int LEAD_W = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Decoded timing commands
  input  logic strobe,
  input  logic [23:0] strobe_orbit,
  input  logic orbit_reset,
  input  logic parity_error,

  // Frame being opened, and the step to the next one
  input  logic [15:0] frame_number,
  input  logic count_missing,
  input  logic frame_advance,
  output logic strobe_arrived,
  output logic entry_overwritten,
  output logic [23:0] frame_orbit,

  // Status
  output logic [15:0] strobe_count,
  output logic suspect
);

  logic [7:0][23:0] entries;
  logic [LEAD_W-1:0] strobes_ahead;
  logic lead_full;
  logic lead_lost;

  // Open the count gate on any event that moves a count. Not every register changes on each (the strobe count
  // holds on a frame advance, the others on a strobe with a frame advance), so they keep their own hold.
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_missing || strobe || frame_advance),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // Keep the lead of the strobe count over the frame number in a register of its own, to avoid a subtraction
  // ahead of every frame decision. The lead has no bound, so it is counted wider than the 16-bit strobe count and
  // frame number, which it equals modulo 2^16. A strobe beyond the widest lead sets the lost state, in which the
  // count and the flags hold until a core reset: every entry is then taken as overwritten and every frame's
  // strobe as arrived.
  assign lead_full = &strobes_ahead;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes_ahead <= '0;
      lead_lost <= 1'b0;
    end else if (lead_lost) begin
      strobes_ahead <= strobes_ahead;
    end else if (count_missing) begin
      strobes_ahead <= LEAD_W'(1);
    end else if (strobe && !frame_advance) begin
      if (lead_full) begin
        lead_lost <= 1'b1;
      end else begin
        strobes_ahead <= strobes_ahead + LEAD_W'(1);
      end
    end else if (frame_advance && !strobe) begin
      strobes_ahead <= strobes_ahead - LEAD_W'(1);
    end
  end

  // Prepare the flags of the next count in registers as well, so the frame decision starts from flops
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_arrived <= 1'b0;
      entry_overwritten <= 1'b0;
    end else if (lead_lost) begin
      // Hold both flags, which the strobe that set the lost state left high
      strobe_arrived <= strobe_arrived;
      entry_overwritten <= entry_overwritten;
    end else if (count_missing) begin
      strobe_arrived <= 1'b1;
      entry_overwritten <= 1'b0;
    end else if (strobe && !frame_advance) begin
      strobe_arrived <= 1'b1;
      entry_overwritten <= (strobes_ahead >= LEAD_W'(8));
    end else if (frame_advance && !strobe) begin
      strobe_arrived <= (strobes_ahead > LEAD_W'(1));
      entry_overwritten <= (strobes_ahead > LEAD_W'(9));
    end
  end

  assign frame_orbit = entries[frame_number[2:0]];

  // Count strobes, or take the missing one as received
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (count_missing) begin
      strobe_count <= frame_number + 16'd1;
    end else if (strobe) begin
      strobe_count <= strobe_count + 16'd1;
    end
  end

  // Record the orbit of each strobe
  for (genvar k = 0; k < 8; k++) begin : g_entry

    logic entry_clk;
    logic [23:0] orbit;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(strobe && (strobe_count[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      orbit <= strobe_orbit;
    end

    assign entries[k] = orbit;

  end

  // Count parity errors that no missing strobe has explained yet. A saturated count no longer
  // moves until an orbit reset, because the losses beyond it can't be accounted for.
  logic [7:0] unexplained;
  logic unexplained_full;
  logic explained;

  assign unexplained_full = &unexplained;
  assign explained = count_missing && (unexplained != '0) && !unexplained_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unexplained <= '0;
      suspect <= 1'b0;
    end else if (orbit_reset) begin
      unexplained <= '0;
      suspect <= 1'b0;
    end else if (parity_error) begin
      if (!explained && !unexplained_full) begin
        unexplained <= unexplained + 8'd1;
      end
      suspect <= 1'b1;
    end else if (explained) begin
      unexplained <= unexplained - 8'd1;
      suspect <= (unexplained != 8'd1);
    end
  end

  flags_match_count : assert property (
    @(posedge clk) disable iff (!rst_n)
    (strobe_arrived == (strobes_ahead != '0)) && (entry_overwritten == (strobes_ahead > LEAD_W'(8)))
  );

  ahead_matches_counts : assert property (
    @(posedge clk) disable iff (!rst_n) !lead_lost |-> (16'(strobes_ahead) == strobe_count - frame_number)
  );

  missing_only_when_absent : assert property (
    @(posedge clk) disable iff (!rst_n) count_missing |-> !strobe_arrived
  );

  suspect_while_unexplained : assert property (
    @(posedge clk) disable iff (!rst_n) suspect == (unexplained != '0)
  );

  // A frame closes only once its own strobe is counted, so the lead is never below one at a frame advance
  count_not_behind : assert property (
    @(posedge clk) disable iff (!rst_n) frame_advance |-> (strobes_ahead != '0)
  );

  lost_only_when_full : assert property (
    @(posedge clk) disable iff (!rst_n) lead_lost |-> lead_full
  );

endmodule

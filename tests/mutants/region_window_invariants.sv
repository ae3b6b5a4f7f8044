// Invariants of the window's entry state

module region_window_invariants
  import rdo_pkg::*;
(
  input  logic [WINDOW_DEPTH-1:0] used,
  input  logic [WINDOW_DEPTH-1:0] current,
  input  logic [WINDOW_DEPTH-1:0] marker,
  (* keep *) output logic holds
);

  // Entries fill from index 0, a current or marker entry is used, a marker is never current,
  // and the current entries lie above the ended ones
  assign holds = (((used >> 1) & ~used) == '0)
               & ((current & ~used) == '0)
               & ((marker & ~used) == '0)
               & ((marker & current) == '0)
               & (((used >> 1) & ~(current >> 1) & current) == '0);

endmodule

bind region_window region_window_invariants u_invariants (
  .used(used),
  .current(current),
  .marker(marker),
  .holds()
);

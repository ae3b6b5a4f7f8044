// Check that the port register holds no frame end while the window holds

bind region_unit rule_implies u_hold_check (
  .check(1'b1),
  .condition({63'b0, hold}),
  .consequence({63'b0, ~(hit_valid & hit_frame_end)})
);

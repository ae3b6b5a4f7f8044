// Check that the partition's BIST engine sees no start in reset

bind readout_group rule_implies u_start_check (
  .check(1'b1),
  .condition({63'b0, ~group_rst_n}),
  .consequence({63'b0, ~bist_start_q})
);

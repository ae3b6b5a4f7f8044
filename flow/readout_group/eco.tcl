# Readout group ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage route

# Time the routed wires as they stand
extract_routed_parasitics eco_before
report_stage eco_before
report_fast_hold eco_before

# Give each SRAM its clock lead over its output registers again on the extracted wires. Routing moved the
# macros' clock pins later than the tree's estimate, by 0.9 ns at the top's outer banks, which took the lead of
# 0.3 ns below zero there.
set before [cell_snapshot]
set srams [macro_instances RM_IHPSG13_*]
report_macro_clock_lead $srams
global_route -start_incremental
lead_macro_clocks $srams 0.3 sg13g2_buf_2
report_macro_clock_lead $srams

# Repair slews and loads, setup and then hold on the extracted wires. The setup margin covers what the flow's
# extraction still reads ahead of sign-off's, which scales capacitance by 1.12 at the slow corner: 0.07 ns on the
# top's worst path. Weak gates on long wires read worse at sign-off than here, so the flow holds slews under
# 0.6 ns, as at the top: a wire from the channel round an SRAM through a passage, which holds no rows, read
# 2.74 ns at sign-off against the cells' 2.51 ns. The setup margin is 0.8 ns: at 0.1 ns sign-off setup was
# +0.337 ns, on a region input whose port buffer the clock tree stage's hold repair had made a delay cell, ahead of
# the region's frame counter; at 0.8 ns it was +0.740 ns (Runs, Outline width).
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.8 -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
unroute_changed_nets $before
global_route -end_incremental

# Protect the gates of the new wires and route the changes in detail
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc [file join $build_dir reports eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $build_dir reports eco_antennas.rpt]

save_stage eco

# Time the repaired layout
extract_routed_parasitics eco
report_stage eco
report_fast_hold eco

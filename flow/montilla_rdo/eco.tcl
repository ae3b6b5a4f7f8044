# Montilla-RDO top ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage route

# Time the routed wires as they stand
extract_routed_parasitics eco_before
report_stage eco_before
report_fast_hold eco_before

# Give each SRAM its clock lead over its output registers again on the extracted wires. Routing moved the
# macros' clock pins later than the tree's estimate, by 0.9 ns at the top's outer banks, which took the lead of
# 0.3 ns below zero there. The lead is 0.4 ns here: with the banks at the strip's ends, the read data's wire to
# the DOUT registers in the band limited sign-off setup to +0.180 ns at a lead of 0.33 ns, and the addresses and
# data into the banks have nanoseconds to spare. The lead buffers are buf_4, as at the clock tree stage.
set before [cell_snapshot]
set srams [macro_instances RM_IHPSG13_*]
report_macro_clock_lead $srams
global_route -start_incremental
lead_macro_clocks $srams 0.4 sg13g2_buf_4
report_macro_clock_lead $srams

# Repair slews and loads, setup and then hold on the extracted wires. The setup margin covers what the flow's
# extraction still reads ahead of sign-off's, which scales capacitance by 1.12 at the slow corner: 0.07 ns on the
# top's worst path. It is 0.3 ns, so that the packet buffer BIST's compare paths, whose check bit reaches the
# compare gates at all four banks, keep the margin that release 1.0.1 had.
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.3 -skip_size_down -skip_buffer_removal

# Repair setup again with test_mode held at 1, as in capture mode, which times the packet buffer BIST's compare
# paths in one cycle from the banks to the engine in the strip's middle: on the layout of commit 16c1cc7 they read
# +0.091 ns at sign-off where the flow's own mode read +0.405 ns. This round changes neither the clock tree nor the
# places of the other cells.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 0.3 -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_cell_moves
set_case_analysis 0 [get_ports test_mode]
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

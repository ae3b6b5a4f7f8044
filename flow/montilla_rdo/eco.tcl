# Montilla-RDO top ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage route

# Time the routed wires as they stand, with each corner's capacitance scaled as the sign-off command scales it
# (the hand-off's factors, SPEF_SCALE in the Makefile): the packet buffer BIST's compare paths run across the
# strip, and on the partition views of release 1.4 they read +0.520 ns on the nominal extraction and +0.322 ns at
# sign-off, +0.260 ns here with the slow corner's factor (Runs, Partition area)
set spef_scales {slow 1.12 fast 0.88}
extract_scaled_parasitics eco_before $spef_scales
report_stage eco_before
report_fast_hold eco_before

# Give each SRAM its clock lead over its output registers again on the extracted wires. Routing moved the
# macros' clock pins later than the tree's estimate, by 0.9 ns at the top's outer banks, which took the lead of
# 0.3 ns below zero there. The lead is 0.4 ns here: with the banks at the strip's ends, the read data's wire to
# the DOUT registers in the band limited sign-off setup to +0.180 ns at a lead of 0.33 ns, and the addresses and
# data into the banks have nanoseconds to spare. The lead buffers are buf_4, as at the clock tree stage. The lead
# counts from the registers' clock arrival as setup takes it, under the constraints' derates of 5% either way:
# a bank and its registers part near the root of a tree 4 ns deep, and on the layout of the partition views of
# release 1.4 a lead of 0.415 ns between the latest arrivals left 0.04 ns between the bank's latest and the
# registers' arrival for setup, and the read data +0.322 ns of setup (Runs, Partition area).
set before [cell_snapshot]
set srams [macro_instances RM_IHPSG13_*]
report_macro_clock_lead $srams capture
global_route -start_incremental
lead_macro_clocks $srams 0.4 sg13g2_buf_4 capture
report_macro_clock_lead $srams capture

# Repair slews and loads, setup and then hold on the scaled extraction. The setup margin is 0.45 ns, so that the
# BIST compare paths keep the 0.385 ns (5% of the period) that release 1.4 keeps at every level, mode and corner,
# with what the flow still reads apart from sign-off; at a margin of 0.3 ns on the nominal extraction they had
# +0.384 ns at sign-off. The scaling also shows the loads as sign-off sees them: on the nominal extraction a repair
# buffer that the flow read under the 300 fF limit drove 313.6 fF at sign-off.
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.45 -skip_size_down -skip_buffer_removal

# Repair setup again with test_mode held at 1, as in capture mode, which times the packet buffer BIST's compare
# paths in one cycle from the banks to the engine in the strip's middle: on the layout of commit 16c1cc7 they read
# +0.091 ns at sign-off where the flow's own mode read +0.405 ns. This round changes neither the clock tree nor the
# places of the other cells.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 0.45 -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_cell_moves
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05

# Repair can join loads to a port's net past its buffer: on the partition views of release 1.4 the clock tree
# stage's left trst_n on the TAP's reset synchronizer with no buffer between, which the sign-off command fails
buffer_bare_ports sg13g2_buf_2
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
extract_scaled_parasitics eco $spef_scales
report_stage eco
report_fast_hold eco
report_macro_clock_lead $srams capture

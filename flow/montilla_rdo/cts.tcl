# Montilla-RDO top clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_stage place

# Keep the region ports' buffers and nets as placed, so that neither port buffering nor hold repair adds to them
set_dont_touch [get_nets {region_addr[*] region_valid[*] region_frame_end[*] region_ready[*] region_port*}]

# Give every tied pin a tie cell of its own. The registers without reset have their reset pins tied, and placement
# had buffered one tie net along the packet buffer with slow 2 mm branches.
remove_tie_buffers
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Put a buffer on every other port, as sign-off asks. The test mode input is held by case analysis, which
# buffer_ports passes over, so it gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [[[ord::get_db_block] findBTerm test_mode] getNet] -buffer_name test_mode_port \
  -net_name test_mode_port
detailed_placement
check_port_buffers

# Build the trees at the slow corner. The cells' fanout limit of 8 binds the leaves too. The partitions' clock pins
# are balanced by the latency that their timing views give.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 160
buffer_bare_clocks sg13g2_buf_4

# Clock each packet buffer bank ahead of its DOUT registers, since clock to DOUT takes most of the period. Each
# lead buffer drives up to eight registers along the bank's band, up to 170 um apart: a buf_2 there left their
# clock slew at 156 ps at the typical corner, over the specification's 150 ps, so the leads use buf_4.
set srams [macro_instances RM_IHPSG13_*]
report_macro_clock_lead $srams
lead_macro_clocks $srams 0.3 sg13g2_buf_4
report_macro_clock_lead $srams

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup at the slow corner. The margin covers what global routing adds to the frame builder's long
# decision paths: 0.47 ns on the worst path at the RTL freeze, from -0.156 ns after the tree to -0.629 ns.
# Weak gates on long wires read worse at sign-off than here, so the flow holds slews under 0.6 ns, a limit of its
# own beside the constraints'.
estimate_parasitics -placement
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.4

# Repair setup again with test_mode held at 1, as in capture mode, where each reset port reaches its registers
# straight through the synchronizer's bypass within half a period. The flow's constraints hold test_mode at 0.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup
set_case_analysis 0 [get_ports test_mode]

# Repair hold at the fast corner, with a margin for the SRAM inputs
repair_timing -hold -hold_margin 0.1
clear_macro_bands [lmap bank [macro_instances RM_IHPSG13_2P_512x32*] {expr {[$bank getOrient] eq "R0" ? $bank : [continue]}}]
detailed_placement
optimize_mirroring
check_placement -verbose

# See that scan_en reaches the scan flops through a buffer tree
check_buffer_tree scan_en 8

estimate_parasitics -placement
report_stage cts
report_fast_hold cts
save_stage cts

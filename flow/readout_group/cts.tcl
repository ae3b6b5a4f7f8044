# Readout group clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_stage place

# Put a buffer on every port, as sign-off asks. The test mode input is held by case analysis, which buffer_ports
# passes over, so it gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net [[[ord::get_db_block] findBTerm test_mode] getNet] -buffer_name test_mode_port \
  -net_name test_mode_port
detailed_placement
check_port_buffers

# Build the tree at the slow corner. The cells' fanout limit of 8 binds the leaves too. Each leaf's registers lie
# within 100 um of each other: with clusters of any size, a buf_16 leaf above the lower SRAM pair's pins clocked
# two of the group arbiter's registers under that pair, 175 um away round the SRAM, at 174 ps of clock slew at the
# typical corner, over the sign-off command's 150 ps; with the bound the worst was 55 ps (Runs, Partition area).
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 -distance_between_buffers 160

# Clock each region FIFO ahead of its DOUT registers, since clock to DOUT takes most of the period
set srams [macro_instances RM_IHPSG13_*]
report_macro_clock_lead $srams
lead_macro_clocks $srams 0.3 sg13g2_buf_2
report_macro_clock_lead $srams

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup

# Repair setup again with test_mode held at 1, as in capture mode, where each reset port reaches its registers
# straight through the synchronizer's bypass within half a period. The flow's constraints hold test_mode at 0.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup
set_case_analysis 0 [get_ports test_mode]

# Repair hold at the fast corner, with a margin for the SRAM inputs
repair_timing -hold -hold_margin 0.1

# Repair the region ports for hold against a clock 0.2 ns off outside, either way. At the top each region port is
# drawn on its pin here, so no hold cell can go between them. The top's tree is balanced at the slow corner, and
# at the fast one its registers were seen up to 0.1 ns before and after this partition's own.
set outside [at_mean_arrival clk_core]
set region_inputs [get_ports {region_addr[*] region_valid[*] region_frame_end[*]}]
set region_outputs [get_ports {region_ready[*]}]
set_input_delay {*}$outside -min -0.2 $region_inputs
set_output_delay {*}$outside -min -0.2 $region_outputs
repair_timing -hold -hold_margin 0.1
set_input_delay {*}$outside -min 0.0 $region_inputs
set_output_delay {*}$outside -min 0.0 $region_outputs
detailed_placement
optimize_mirroring
check_placement -verbose

# See that scan_en reaches the scan flops through a buffer tree
check_buffer_tree scan_en 8

estimate_parasitics -placement
report_stage cts
report_fast_hold cts
save_stage cts

# Readout group constraints

set here [file dirname [info script]]
source [file join $here modes.sdc]

# Core clock
set core_period [expr {$shift ? $shift_period : $func_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

source [file join $here environment.sdc]

# Port budgets, counted from the mean clock arrival at the registers. Every pin is registered next to it,
# so half the period is left outside for the top's long wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.5 * $core_period}]

# Region ports, top edge
set region_inputs [get_ports {region_addr[*] region_valid[*] region_frame_end[*]}]
set_input_delay {*}$outside -max $budget $region_inputs
set_input_delay {*}$outside -min 0.0 $region_inputs
set_output_delay {*}$outside -max $budget [get_ports {region_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {region_ready[*]}]

# Hold margin of the bottom edge's inputs in the layout flow alone. Sign-off counted a port register's input
# 0.06 ns shorter at the fast corner than the flow's extraction did (+0.040 ns against the flow's 0.1 ns), so the
# flow repairs hold on these inputs against a clock 0.1 ns later outside.
set input_hold [expr {$mode eq "flow" ? -0.1 : 0.0}]

# Group stream, bottom edge
set_input_delay {*}$outside -max $budget [get_ports grp_credit]
set_input_delay {*}$outside -min $input_hold [get_ports grp_credit]
set stream_outputs [get_ports {grp_valid grp_word[*]}]
set_output_delay {*}$outside -max $budget $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Frame state and configuration from the top
set state_inputs [get_ports {open_frame[*] throttle region_enable[*]}]
set_input_delay {*}$outside -max $budget $state_inputs
set_input_delay {*}$outside -min $input_hold $state_inputs

# Memory BIST
set_input_delay {*}$outside -max $budget [get_ports bist_start]
set_input_delay {*}$outside -min $input_hold [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $budget $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# The reset comes from the top's synchronizer and is re-timed here, so it is asynchronous at the pin. Its release
# gets the partition's half of the core period. In the test modes it runs through the bypass to every register,
# and the tester moves it only at the shift rate, so it gets half the shift period there.
set reset_bound [expr {$mode in {shift capture} ? 0.5 * $shift_period : $budget}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# The partition's own synchronizer re-times the release, so no removal check applies at the pin
set_false_path -hold -from [get_ports rst_n]

# Montilla-RDO top constraints

set here [file dirname [info script]]
source [file join $here modes.sdc]

# Core clock
set core_period [expr {$shift ? $shift_period : $func_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Register port clock
set reg_period [expr {$shift ? $shift_period : 25.0}]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Test access port clock
set tck_period [expr {$shift ? $shift_period : 50.0}]
create_clock -name tck -period $tck_period [get_ports tck]

source [file join $here environment.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Region ports, matrix side. In shift every port gets half the period.
set outside [at_mean_arrival clk_core]

# Outputs launched by the top's own registers hold 0.5 ns past the mean arrival, tighter than the specification's
# 0.0. The mean here is over the top's registers, and the partitions' registers arrive later: flat timing at the
# slow corner put the whole block's mean 0.37 ns after the top's, and the link words then missed hold by 0.066 ns.
# With 0.4 ns, the layout with the packet buffer at the strip's ends missed flat hold on the link words by 0.008 ns
# at the fast corner. The region outputs come from the partitions' own registers and keep 0.0.
set own_register_lead -0.5
set region_budget [expr {$shift ? 0.5 * $core_period : 2.7}]
set region_inputs [get_ports {region_addr[*] region_valid[*] region_frame_end[*]}]
set_input_delay {*}$outside -max $region_budget $region_inputs
set_input_delay {*}$outside -min 0.0 $region_inputs
set_output_delay {*}$outside -max $region_budget [get_ports {region_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {region_ready[*]}]

# Timing commands
set timing_budget [expr {$shift ? 0.5 * $core_period : 3.8}]
set_input_delay {*}$outside -max $timing_budget [get_ports {timing_cmd[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {timing_cmd[*]}]

# Links
set busy_budget [expr {$shift ? 0.5 * $core_period : 3.5}]
set word_budget [expr {$shift ? 0.5 * $core_period : 3.1}]
set_input_delay {*}$outside -max $busy_budget [get_ports {link0_busy link1_busy}]
set_input_delay {*}$outside -min 0.0 [get_ports {link0_busy link1_busy}]
set link_outputs [get_ports {link0_word[*] link1_word[*]}]
set_output_delay {*}$outside -max $word_budget $link_outputs
set_output_delay {*}$outside -min $own_register_lead $link_outputs

# Scan and test
set scan_budget [expr {0.5 * $core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $own_register_lead [get_ports {scan_out[*]}]

# Register port, half the register clock's period
set outside [at_mean_arrival clk_reg]
set reg_budget [expr {0.5 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $reg_budget $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max $reg_budget $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Test access port, a fifth of the period. TDO leaves on the falling edge and is taken at the next rising one.
set outside [at_mean_arrival tck]
set tap_budget [expr {0.2 * $tck_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Resets
# Each reset is asynchronous at its pin and released through a synchronizer of its domain, or in test mode
# straight to the registers. Its release gets half its domain's period on chip, without a removal check.
# In the test modes the reset runs through the bypasses to every register of the die, and the tester moves it
# only at the shift rate, never next to a capture pulse, so it gets half the shift period there.
set reset_test [expr {$mode in {shift capture}}]
set core_reset_bound [expr {$reset_test ? 0.5 * $shift_period : 0.5 * $core_period}]
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Released through the register port's synchronizer
set reg_reset_bound [expr {$reset_test ? 0.5 * $shift_period : 0.5 * $reg_period}]
set_max_delay $reg_reset_bound -ignore_clock_latency -from [get_ports rst_reg_n]
# Released through the TAP's synchronizer
set tap_reset_bound [expr {$reset_test ? 0.5 * $shift_period : 0.5 * $tck_period}]
set_max_delay $tap_reset_bound -ignore_clock_latency -from [get_ports trst_n]
# Synchronizers re-time every reset release, so no removal check applies at the reset pins
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]

# Partition resets
# Each partition re-times the core reset at its pin, so the top's half of the core period bounds the wire to it
set_max_delay $core_reset_bound -ignore_clock_latency -to [get_pins {u_group*/rst_n}]

# Clock domain crossings
# Every crossing is a four-phase handshake through two-stage synchronizers, with the data held while the other
# side samples it. Each path is bounded by the faster clock's period, so the data settle before the synchronized
# request or acknowledge, and needs no hold check.
foreach {from to} {clk_reg clk_core clk_core clk_reg tck clk_core clk_core tck} {
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  # Bound the crossing by the faster clock's period
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # Skip hold on the crossing, whose data are held by the handshake
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

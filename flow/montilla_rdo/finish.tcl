# Montilla-RDO top finish

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage eco

# Fill the rows with plain filler cells, since the decap cells break the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins

save_stage final
write_verilog [file join $build_dir final.v]

# Time the final layout on extracted wires
extract_routed_parasitics final
report_stage final
report_fast_hold final

# Analyze the static drop on both supplies, fed at the block pins, with 1.2 V on VDD as at the typical corner. Each
# partition draws its peak power from its own sign-off run, rounded up, and the top's cells their power at the slow
# corner and the default switching activity.
set supply 1.2
set partition_power 0.026
foreach partition [macro_instances readout_group] {
  set_pdnsim_inst_power -inst [$partition getName] -power $partition_power
}
set reports [file join $build_dir reports]
foreach {net level} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $level
  set voltages [file join $reports grid_$net.voltage.csv]
  analyze_power_grid -net $net -voltage_file $voltages -enable_em \
    -em_outfile [file join $reports grid_$net.current.csv]

  # Report the worst pin against the supply
  set worst 0.0
  set source [open $voltages]
  gets $source
  while {[gets $source line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
  }
  close $source
  puts [format "report: grid %s drop %.2f mV, %.3f%% of %.1f V" $net [expr {$worst * 1000}] \
    [expr {100 * $worst / $supply}] $supply]
}

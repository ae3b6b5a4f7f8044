# Readout group finish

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

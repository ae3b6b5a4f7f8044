# Readout group placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

# Spread the cells for wire length alone. Timing-driven placement rebuffers the tied scan outputs, which
# the stitching then no longer finds, so the netlist stays as synthesized until the chains are in.
set density 0.70
global_placement -density $density

# Stitch the scan chains by location, then place again with timing in view from where the cells stand
# Each chain runs in bands along the rows, so that it crosses each SRAM pair once: bands up and down the
# partition crossed the upper pair about 150 times, and the region units' words need those tracks
set ::scan_band_rows 1
run_flow_hook scan_stitch
global_placement -incremental -timing_driven -density $density

# Put each SRAM output register at its pin, since clock to DOUT leaves no time for wire, just outside the
# floorplan's keep-out on the pin side
set pin_keepout 10.0
pull_registers_to_macro_pins [macro_instances RM_IHPSG13_*] $pin_keepout

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place placed.def

# Route globally for the congestion map alone, after the database is written
global_route -verbose -allow_congestion -congestion_report_file [file join $build_dir reports place_congestion.rpt]

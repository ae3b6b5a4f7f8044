# Synthesis of one level
# Call: TOP=top RTL_FILES="files" (or RTL_LIST=file) SDC=file OUT_DIR=folder [BLACKBOXES="modules"] [EFFORT=medium|high]
#   [THREADS=8] [PDK_ROOT=folder] gatesyn tools/synth.tcl

set top $env(TOP)
set out_dir $env(OUT_DIR)
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set blackboxes [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]
# Mapping effort: medium, the default, or high, which searches about five times as long and keeps the better of
# its build and the medium one
set effort [expr {[info exists env(EFFORT)] && $env(EFFORT) ne "" ? $env(EFFORT) : "medium"}]
if {$effort ni {medium high}} {
  error "EFFORT is $effort; give medium or high"
}
set kit [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Take the sources from RTL_FILES, or from a list file in RTL_LIST
if {[info exists env(RTL_FILES)]} {
  set rtl_files $env(RTL_FILES)
} else {
  set list_file [open $env(RTL_LIST)]
  set rtl_files [regexp -all -inline {\S+} [read $list_file]]
  close $list_file
}

# Work on a copy of the sources, so that the netlist and the reference see the same text while the RTL is edited
file delete -force $out_dir/rtl
file mkdir $out_dir/rtl
set sources {}
foreach file $rtl_files {
  file copy $file $out_dir/rtl/[file tail $file]
  lappend sources $out_dir/rtl/[file tail $file]
}

set_thread_count $threads

# Read the slow corner, the SRAMs last because the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology, so that wires follow the metal stack and not the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Keep scan flops for scan insertion and the clock gate cells for the wrapper
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1}

# Keep every register of the RTL under its own name and polarity, so sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, leaving hardened levels as black boxes
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Constrain in the functional mode
set sdc_mode func
read_sdc -read_dir /opt/signoff $env(SDC)

# Keep the instantiated clock gates, also those that a constant holds open
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
# Keep the metal revision ties, both cells of each pair, so that no constant is carried through them
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $revision_ties]} {
  set_dont_touch $revision_ties
}
puts "synth: $top, [llength $rtl_files] files, [llength $clock_gates] clock gates and [llength $revision_ties] revision ties kept,\
  effort $effort, $threads threads"

synthesize -effort $effort -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# Write the equivalence reference, with the black boxes left as boxes
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Count cells by kind
set counts [dict create standard 0 buffers 0 inverters 0 ties 0 clock_gates 0 flops 0 latches 0 macros 0 boxes 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    dict incr counts macros
    continue
  }
  if {$master in $blackboxes} {
    dict incr counts boxes
    continue
  }
  dict incr counts standard
  switch -glob $master {
    sg13g2_buf_* { dict incr counts buffers }
    sg13g2_inv_* { dict incr counts inverters }
    sg13g2_tie* { dict incr counts ties }
    sg13g2_slgcp_* - sg13g2_lgcp_* { dict incr counts clock_gates }
    sg13g2_df* - sg13g2_sdf* { dict incr counts flops }
    sg13g2_dl* { dict incr counts latches }
  }
}
dict set counts logic [expr {[dict get $counts standard] - [dict get $counts buffers] - [dict get $counts ties]}]
set count_file [open $out_dir/cells.txt w]
dict for {kind count} $counts {
  puts "synth: cells $kind $count"
  puts $count_file "$kind $count"
}
close $count_file

# Report area and the worst paths
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_worst_slack -max

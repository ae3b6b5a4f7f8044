# Margins, mode pins and port environment

# Clock margins
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
set scan_enable [dict get {func 0 mbist 0 shift 1 capture 0 flow free} $mode]
set test_enable [dict get {func 0 mbist 0 shift 1 capture 1 flow 0} $mode]
if {$scan_enable ne "free"} {
  # Hold scan_en at the mode's value. The flow mode leaves it free, so that layout repairs hold on the shift paths too.
  set_case_analysis $scan_enable [get_ports scan_en]
}
# Leave the scan ports' setup to shift mode, where sign-off times them at 40 ns. The flow mode keeps only their
# hold, so that layout does not buffer the scan_en tree for the functional period. A timing view is written
# without these false paths, because it would otherwise carry no setup arc on scan_en and scan_in, and the top
# and the chip could not time those ports in shift.
set timing_view [info exists ::env(SDC_TIMING_VIEW)]
if {$mode eq "flow" && !$timing_view} {
  set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Time the scan data ports for setup in shift mode only. With scan_en held at 0 every scan flop takes its
# functional input, so scan_in reaches no flop's state and scan_out carries no chain data. Hold stays checked.
if {$mode in {func mbist capture}} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Hold test_mode. It opens the BIST engines' clock gate and takes the resets straight from their ports. The
# functional clock gates take scan_en as their test enable instead.
set_case_analysis $test_enable [get_ports test_mode]

# Drive every input, clocks too, unless a timing view is being written
if {!$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

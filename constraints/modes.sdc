# Test modes

# Take the mode from sign-off, then from the calling script, then from the environment
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift capture flow}} {
  error "unknown mode $mode"
}

# Run every clock at the tester's rate while shifting
set shift [expr {$mode eq "shift"}]
set shift_period 40.0

# Core clock period outside shift: the specification's 7.692 ns (130 MHz), or CORE_PERIOD from the environment
# for a trial of another speed grade (Montilla-RDO specification, section Speed grade 150 MHz)
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set func_period $::env(CORE_PERIOD)
  if {![string is double -strict $func_period] || $func_period < 5.0 || $func_period > 10.0} {
    error "CORE_PERIOD $func_period is not a period from 5 to 10 ns"
  }
} else {
  set func_period 7.692
}

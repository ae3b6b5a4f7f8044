# Flat timing across the partitions

# Drivers that the extracted wires leave out and that drive a load. Outputs on no net or on a net without loads,
# such as the spare cells' and the unused tie of each revision pair, have nothing to extract.
proc loaded_unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  set open 0
  foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      lappend loaded $pin
      continue
    }
    set net [get_nets -quiet -of_objects $found]
    if {$net eq "" || $net eq "NULL"
        || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]])} {
      incr open
      continue
    }
    lappend loaded $pin
  }
  return [list $loaded $open]
}

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no setting $name"
  }
  return $::env($name)
}

# Read a SPEF, whose divider must be the netlist's
proc read_parasitics {path args} {
  if {![file exists $path]} {
    error "missing file $path"
  }
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  if {$divider ne "/"} {
    error "$path: hierarchy divider $divider is not read"
  }
  read_spef {*}$args $path
}

# Own slack of the top, timed with the partitions' Liberty views by the sign-off command
proc own_slack {report kind mode corner} {
  set file [open $report]
  set text [read $file]
  close $file
  set key "${kind}_slack_${mode}_${corner}_ns"
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)\\s*\[,\}\]" $text -> value]} {
    error "$report: no figure $key"
  }
  return $value
}

if {[catch {
  set top [setting FLAT_TOP]
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set result [setting FLAT_RESULT]
  say "timing $mode at $corner"

  # Libraries of one corner, without the partition's own view
  foreach lib [setting FLAT_LIBS] {
    if {![file exists $lib]} {
      error "missing file $lib"
    }
    read_liberty $lib
  }

  # Partition netlist first, then the top that instantiates it
  foreach netlist [setting FLAT_NETLISTS] {
    if {![file exists $netlist]} {
      error "missing file $netlist"
    }
    read_verilog $netlist
  }
  link_design $top
  set instances [setting FLAT_INSTANCES]
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $top"
    }
  }
  say "linked $top with [llength [get_cells -hierarchical *]] instances"

  # Constraints of the mode, with the clock tree built, as the sign-off command reads them
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::sdc_mode $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  foreach sdc [setting FLAT_SDC] {
    read_sdc $sdc
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Extracted wires of the top, and of each partition under its instance
  read_parasitics [setting FLAT_TOP_SPEF]
  foreach instance $instances {
    read_parasitics [setting FLAT_BLOCK_SPEF] -path $instance
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "annotation report not read: $annotation"
  }
  lassign [loaded_unannotated_drivers] loaded open
  say "parasitics read for the top and [llength $instances] partitions: $missing drivers unannotated ($open of them\
    with no load), $partial in part"
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
  }

  # Worst setup and hold slack, flat and as the top alone sees it
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set report [setting FLAT_TOP_REPORT]
  set own_setup [own_slack $report setup $mode $corner]
  set own_hold [own_slack $report hold $mode $corner]
  set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
  set line [format "mode %s corner %s setup %.3f top %.3f hold %.3f top %.3f %s" \
    $mode $corner $setup $own_setup $hold $own_hold $verdict]
  say $line
  if {$setup < 0} {
    report_checks -path_delay max -format full_clock_expanded -digits 3
  }
  if {$hold < 0} {
    report_checks -path_delay min -format full_clock_expanded -digits 3
  }
  set file [open $result w]
  puts $file $line
  close $file
  if {$verdict ne "PASS"} {
    exit 1
  }
} error]} {
  say "FAIL $error"
  exit 1
}

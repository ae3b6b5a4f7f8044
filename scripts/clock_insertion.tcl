# Clock insertion delay of the block

proc say {text} {
  puts "clock_insertion: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no setting $name"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# Read a SPEF, whose divider must be the netlist's
proc read_parasitics {path args} {
  need_file $path
  set divider [lindex [exec grep -m1 DIVIDER $path] 1]
  if {$divider ne "/"} {
    error "$path: hierarchy divider $divider is not read"
  }
  read_spef {*}$args $path
}

# Minimum, maximum, mean and skew of a list of delays
proc spread {delays} {
  set count [llength $delays]
  if {$count == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $delays]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
  return [list $count [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]]
}

if {[catch {
  set top [setting CLOCK_TOP]
  set corner [setting CLOCK_CORNER]
  set result [setting CLOCK_RESULT]
  set instances [setting CLOCK_INSTANCES]
  say "insertion delays at $corner"

  # Load one corner's libraries
  foreach lib [setting CLOCK_LIBS] {
    need_file $lib
    read_liberty $lib
  }

  # Link the partition netlist under the top's instances
  foreach netlist [setting CLOCK_NETLISTS] {
    need_file $netlist
    read_verilog $netlist
  }
  link_design $top
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $top"
    }
    if {[get_cells -quiet $instance/*] eq ""} {
      error "instance $instance holds no cells, so its netlist is not linked"
    }
  }
  say "linked $top with [llength [get_cells -hierarchical *]] instances"

  # Read the functional constraints as sign-off reads them after the clock tree
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::sdc_mode func
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  foreach sdc [setting CLOCK_SDC] {
    need_file $sdc
    read_sdc $sdc
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # Report nominal delays: the constraints' 5% derate is for slack, not for the integrator's figures
  unset_timing_derate

  # Annotate the top's wires, and each partition's under its instance
  read_parasitics [setting CLOCK_TOP_SPEF]
  foreach instance $instances {
    read_parasitics [setting CLOCK_BLOCK_SPEF] -path $instance
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    error "annotation report not read: $annotation"
  }
  if {$missing > 0} {
    report_parasitic_annotation -report_unannotated
    error "$missing drivers have no parasitics"
  }
  say "parasitics read for the top and [llength $instances] partitions"

  # Measure each clock from its port to every register and macro clock pin. A sink whose pin sees the clock
  # inverted (its rising arrival comes after its falling one) is taken on the port's falling edge.
  set partition_pattern "^([join $instances |])/"
  set shared [setting CLOCK_SHARED]
  set rows {}
  set faults {}
  set summary {}
  foreach name [setting CLOCK_NAMES] {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      lappend faults "no clock $name"
      continue
    }
    set port [lindex [get_property $clock sources] 0]
    set port_rise [get_property $port arrival_max_rise]
    set port_fall [get_property $port arrival_max_fall]
    set own {}
    set partitions {}
    set inverted 0
    set gates 0
    set macros 0
    set earliest {}
    set latest {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[get_property $master is_clock_gate]} {
        incr gates
        continue
      }
      if {[get_property $master is_memory]} {
        incr macros
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$rise <= $fall} {
        set delay [expr {$rise - $port_rise}]
      } else {
        set delay [expr {$rise - $port_fall}]
        incr inverted
      }
      if {$earliest eq "" || $delay < [lindex $earliest 0]} {
        set earliest [list $delay [get_full_name $pin]]
      }
      if {$latest eq "" || $delay > [lindex $latest 0]} {
        set latest [list $delay [get_full_name $pin]]
      }
      if {[regexp $partition_pattern [get_full_name $pin]]} {
        lappend partitions $delay
      } else {
        lappend own $delay
      }
    }
    set all [concat $own $partitions]
    say "$name: [llength $own] sinks in the top, [llength $partitions] in the partitions, $macros of them macro pins,\
      $inverted on the falling edge, $gates clock gates left out"
    if {[llength $all] == 0} {
      lappend faults "clock $name reaches no sinks"
    } else {
      say [format "%s: earliest %.3f ns at %s, latest %.3f ns at %s" $name {*}$earliest {*}$latest]
    }
    if {$name in $shared && ([llength $own] == 0 || [llength $partitions] == 0)} {
      lappend faults "clock $name must reach sinks in the top and in the partitions"
    }
    if {$name in $shared || [llength $partitions] > 0} {
      lappend rows [list $name top {*}[spread $own]]
      lappend rows [list $name partitions {*}[spread $partitions]]
    }
    set total [spread $all]
    lappend rows [list $name all {*}$total]
    lappend summary "$name [lindex $total 1]-[lindex $total 2] ns skew [lindex $total 4] ns ([lindex $total 0] sinks)"
  }

  # Find register and macro clock pins that none of the clocks reach
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] eq "" && ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} {
      incr unclocked
      if {$unclocked <= 10} {
        say "no clock at [get_full_name $pin]"
      }
    }
  }
  if {$unclocked > 0} {
    lappend faults "$unclocked clock pins reached by no clock"
  }

  # Print the table and keep it for the integration notes
  set heading [format "%-9s %-11s %6s %9s %9s %9s %9s" clock sinks count "min ns" "max ns" "mean ns" "skew ns"]
  set lines [list "corner $corner, from the clock port to the register and macro clock pins" $heading]
  foreach row $rows {
    lappend lines [format "%-9s %-11s %6s %9s %9s %9s %9s" {*}$row]
  }
  foreach line $lines {
    say $line
  }
  set file [open $result w]
  puts $file [join $lines \n]
  close $file

  if {[llength $faults] > 0} {
    error [join $faults ", "]
  }
  say "PASSED corner $corner: [join $summary {, }]"
} error]} {
  say "FAILED $error"
  exit 1
}

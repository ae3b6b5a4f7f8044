# Landing gates of the final layout

set ::gates {}

# Measure one gate and record its value with pass or fail. A count passes at zero, a slack at zero or more. A
# measure that stops is recorded as failed with the value error, so that a gate is never skipped.
proc gate {key kind script} {
  if {[catch {uplevel 1 $script} value]} {
    puts "gate $key: not measured: $value"
    lappend ::gates [list $key error fail]
    return
  }
  switch $kind {
    count {
      set text $value
      set passed [expr {$value == 0}]
    }
    slack {
      # Take an infinite slack for nothing timed
      if {abs($value) > 1e20} {
        set text none
        set passed 0
      } else {
        set text [format %.3f $value]
        set passed [expr {$text >= 0}]
      }
    }
    default {
      error "gate $key: unknown kind $kind"
    }
  }
  set verdict [expr {$passed ? "pass" : "fail"}]
  puts "gate $key: $text $verdict"
  lappend ::gates [list $key $text $verdict]
}

# Write the gates, one line each: key, value, pass or fail
proc write_gates {path} {
  set channel [open $path.new w]
  foreach entry $::gates {
    puts $channel [format "%-24s %-10s %s" {*}$entry]
  }
  close $channel
  file rename -force $path.new $path
  puts "gates: wrote [llength $::gates] items to $path"
}

# Print a gate's fault, the first twenty of them only
proc tell_fault {count text} {
  if {$count < 20} {
    puts $text
  } elseif {$count == 20} {
    puts "and more"
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Count the objects that the constraints name but the design lacks, from the warnings of their reading
proc unmatched_constraints {log} {
  set count 0
  foreach line [split [read_text $log] \n] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .* not found\.} $line]} {
      tell_fault $count "unmatched: $line"
      incr count
    }
  }
  return $count
}

# Count the endpoints that no clock times, from the constraint check's listing
proc unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set count 0
  set listed 0
  foreach line [split [read_text $report] \n] {
    if {[regexp {^Warning: .*?([0-9]+) } $line -> number]} {
      incr count $number
    } elseif {[regexp {^\s+\S} $line]} {
      incr listed
    } elseif {$line ne "" && ![string match {\[INFO *} $line]} {
      error "unparsed line in $report: $line"
    }
  }
  if {$listed != $count} {
    error "$report counts $count endpoints but lists $listed"
  }
  return $count
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Count macro pairs that overlap, and cells that lie on a macro
proc macro_overlaps {macros} {
  set placed [lmap macro $macros {expr {[is_placed $macro] ? $macro : [continue]}}]
  set boxes [lmap macro $placed {box_of $macro}]
  set count 0
  for {set first 0} {$first < [llength $placed]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $placed]} {incr second} {
      if {[boxes_overlap [lindex $boxes $first] [lindex $boxes $second]]} {
        tell_fault $count "macro overlap: [[lindex $placed $first] getName] and [[lindex $placed $second] getName]"
        incr count
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![is_placed $inst]} {
      continue
    }
    set box [box_of $inst]
    foreach macro $placed macro_box $boxes {
      if {[boxes_overlap $box $macro_box]} {
        tell_fault $count "macro overlap: [$inst getName] on [$macro getName]"
        incr count
      }
    }
  }
  return $count
}

# Count macros whose edges miss the manufacturing grid
proc macros_off_grid {macros} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    error "the technology gives no manufacturing grid"
  }
  set count 0
  foreach macro $macros {
    set off [lmap edge [box_of $macro] {expr {$edge % $grid ? $edge : [continue]}}]
    if {[llength $off]} {
      puts "macro off the $grid unit grid: [$macro getName] at [box_of $macro]"
      incr count
    }
  }
  return $count
}

# Count macros that are unplaced or reach outside the die
proc macros_outside_die {macros} {
  set die [[ord::get_db_block] getDieArea]
  set count 0
  foreach macro $macros {
    lassign [box_of $macro] x1 y1 x2 y2
    if {![is_placed $macro] || $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
      puts "macro outside the die: [$macro getName] [$macro getPlacementStatus] at [box_of $macro]"
      incr count
    }
  }
  return $count
}

# Count the faults of the placement check, which stops on any, from its markers
proc placement_faults {report} {
  file delete $report
  if {![catch {check_placement -verbose -report_file_name $report} message]} {
    return 0
  }
  set category [[ord::get_db_block] findMarkerCategory DPL]
  if {$category eq "NULL" || [$category getMarkerCount] == 0} {
    error "placement check stopped with no faults stored: $message"
  }
  return [$category getMarkerCount]
}

proc supply_nets {} {
  set nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
  if {![llength $nets]} {
    error "no supply nets"
  }
  return $nets
}

# Count the cells' supply pins that are on no net
proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        tell_fault $count "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}

# Count the supply nets whose shapes and pins are not joined
proc power_grid_faults {reports} {
  set count 0
  foreach net [supply_nets] {
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file [file join $reports gates_grid_$name.rpt]} message]} {
      puts "power grid $name: $message"
      incr count
    }
  }
  return $count
}

# Pin shapes of a net, each as {pin layer x1 y1 x2 y2}, with the pins numbered from 0
proc pin_shapes {net} {
  set shapes {}
  set pin 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr pin
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr pin
  }
  return [list $pin $shapes]
}

# Tell whether the pins of a net touch one another on one layer, as a port drawn on a partition pin does
proc pins_joined {net} {
  lassign [pin_shapes $net] pins shapes
  set joined [dict create 0 1]
  set grown 1
  while {$grown} {
    set grown 0
    foreach from $shapes {
      if {![dict exists $joined [lindex $from 0]]} {
        continue
      }
      lassign $from - layer x1 y1 x2 y2
      foreach to $shapes {
        lassign $to pin to_layer to_x1 to_y1 to_x2 to_y2
        if {![dict exists $joined $pin] && $to_layer eq $layer
            && $x1 <= $to_x2 && $to_x1 <= $x2 && $y1 <= $to_y2 && $to_y1 <= $y2} {
          dict set joined $pin 1
          set grown 1
        }
      }
    }
  }
  return [expr {[dict size $joined] == $pins}]
}

# Count signal nets of two or more pins that have no wire, leaving out those whose pins touch
proc unrouted_nets {} {
  set count 0
  set touching 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} {
      continue
    }
    if {[pins_joined $net]} {
      incr touching
    } else {
      tell_fault $count "unrouted: [$net getName]"
      incr count
    }
  }
  puts "unrouted nets: $count, and $touching joined by their pin shapes alone"
  return $count
}

# Stop a gate that needs the extracted wires where extraction refused the layout
proc require_extraction {refusal} {
  if {$refusal ne ""} {
    error "no extracted wires: $refusal"
  }
}

# Count the drivers whose loads the extracted wires reach only in part, or not at all. An output that drives no
# load, such as a spare cell's or the unused tie of a revision pair, has nothing to extract and is left out.
proc partly_routed_nets {report} {
  report_parasitic_annotation -report_unannotated > $report
  set text [read_text $report]
  if {![regexp {([0-9]+) unannotated drivers} $text -> unannotated]
      || ![regexp {([0-9]+) partially unannotated drivers} $text -> partly]} {
    error "no driver counts in $report"
  }
  set open 0
  foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Found *" $pin]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
      incr open
    }
  }
  puts "partly routed nets: $unannotated unannotated and $partly partly annotated drivers, $open of them with no load"
  return [expr {$unannotated + $partly - $open}]
}

# Count the router's rule violations on the final wires, in a check of its own
proc router_violations {report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report -marker_name gates_drc
  set category [$block findMarkerCategory gates_drc]
  if {$category eq "NULL"} {
    error "the rule check stored no result"
  }
  return [$category getMarkerCount]
}

# Measure every gate of the final layout of a level, and write them. The functional mode is timed with scan_en
# held at 0, on the flow's constraints, as the stage reports do.
proc measure_gates {path} {
  set reports [file join $::build_dir reports]
  file mkdir $reports

  # Check constraints
  gate unmatched_constraints count {unmatched_constraints [file join $reports gates_constraints.log]}
  gate unconstrained_endpoints count {unconstrained_endpoints [file join $reports gates_endpoints.rpt]}

  # Check macros and placement
  set macros [macro_instances]
  gate macro_overlaps count {macro_overlaps $macros}
  gate macros_off_grid count {macros_off_grid $macros}
  gate macros_outside_die count {macros_outside_die $macros}
  gate placement_faults count {placement_faults [file join $reports gates_placement.json]}

  # Check supply
  gate open_supply_pins count {open_supply_pins}
  gate power_grid_faults count {power_grid_faults $reports}

  # Check routing, then extract the wires afresh. Where extraction refuses the layout, as it can on an open or
  # a short, the gates that need its wires fail.
  gate unrouted_nets count {unrouted_nets}
  gate router_drc count {router_violations [file join $reports gates_drc.rpt]}
  if {[catch {extract_routed_parasitics gates} refusal]} {
    puts "gates: extraction refused the layout: $refusal"
  } else {
    set refusal ""
  }
  gate partly_routed_nets count {
    require_extraction $refusal
    partly_routed_nets [file join $reports gates_parasitics.rpt]
  }

  # Time setup at the slow corner and hold at the fast one, in each mode
  foreach mode {flow func} {
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    gate setup_slow_$mode slack {
      require_extraction $refusal
      worst_slack -max -corner slow
    }
    gate hold_fast_$mode slack {
      require_extraction $refusal
      worst_slack -min -corner fast
    }
    if {$refusal eq ""} {
      puts [format "gates %s: setup tns %.3f ns at slow, hold tns %.3f ns at fast" $mode \
        [total_negative_slack -max -corner slow] [total_negative_slack -min -corner fast]]
    }
  }
  unset_case_analysis [get_ports scan_en]

  write_gates $path
}

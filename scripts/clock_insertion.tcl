# Clock insertion delay of the block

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

# Kind of a library cell on a clock or port path, kept per cell
proc cell_kind {cell} {
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[info exists ::cell_kinds($cell)]} {
    return $::cell_kinds($cell)
  }
  set kind other
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_memory]} {
    set kind macro
  } elseif {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]] == 0} {
    set kind passive
  }
  set ::cell_kinds($cell) $kind
  return $kind
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [cell_kind [[$pin instance] liberty_cell]]
}

# Pins at the other end of a pin's timing edges, by direction and role
proc neighbours {pin direction roles} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$direction eq "out"} {
    set edges [$vertex out_edge_iterator]
  } else {
    set edges [$vertex in_edge_iterator]
  }
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni $roles} {
      continue
    }
    if {$direction eq "out"} {
      lappend found [$edge to_pin]
    } else {
      lappend found [$edge from_pin]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# Walk a clock net forward through buffers, inverters and clock gates. Returns the tree's pins, the sink pins
# reached (names in sinks) and the pins of other cells that the clock reaches. Macro pins that are no sinks,
# such as the SRAMs' BIST clocks, end the walk as tree pins.
proc clock_tree {root sinks} {
  set tree {}
  set reached {}
  set others {}
  set drivers [list $root]
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      foreach load [neighbours $driver out wire] {
        set name [get_full_name $load]
        if {[dict exists $sinks $name]} {
          lappend tree $load
          lappend reached $name
          continue
        }
        set kind [pin_kind $load]
        if {$kind eq "passive"} {
          continue
        }
        if {$kind eq "macro"} {
          lappend tree $load
          continue
        }
        set outputs {}
        if {$kind in {buffer inverter gate}} {
          set outputs [neighbours $load out combinational]
        }
        if {[llength $outputs] == 0} {
          lappend others $name
          continue
        }
        lappend tree $load {*}$outputs
        lappend next {*}$outputs
      }
    }
    set drivers $next
  }
  return [list $tree $reached $others]
}

# Registers whose functional data pin is reached from the given loads through buffers only, inside prefix.
# Inverters count as buffers, because timing repair buffers with pairs of them.
proc capturing_registers {loads prefix registers} {
  set found {}
  while {[llength $loads] > 0} {
    set next {}
    foreach load $loads {
      set name [get_full_name $load]
      if {![string match $prefix* $name]} {
        continue
      }
      set instance [get_full_name [$load instance]]
      if {[dict exists $registers $instance]} {
        if {[llength [neighbours $load in setup]] > 0 && [[$load liberty_port] scan_signal_type] eq "none"} {
          lappend found $instance
        }
        continue
      }
      if {[pin_kind $load] in {buffer inverter}} {
        foreach output [neighbours $load out combinational] {
          lappend next {*}[neighbours $output out wire]
        }
      }
    }
    set loads $next
  }
  return [lsort -unique $found]
}

# Register that drives the given pin through buffers only, inside prefix, or nothing
proc launching_register {driver prefix registers} {
  while {$driver ne ""} {
    if {[$driver is_top_level_port] || ![string match $prefix* [get_full_name $driver]]} {
      return ""
    }
    set instance [get_full_name [$driver instance]]
    if {[dict exists $registers $instance]} {
      return $instance
    }
    if {[pin_kind $driver] ni {buffer inverter}} {
      return ""
    }
    set input [lindex [neighbours $driver in combinational] 0]
    if {$input eq ""} {
      return ""
    }
    set driver [lindex [neighbours $input in wire] 0]
  }
  return ""
}

# A pin property that must read as a number
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "[get_full_name $pin] has no $property ($value)"
  }
  return $value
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
  lassign [loaded_unannotated_drivers] loaded open
  if {[llength $loaded] > 0} {
    error "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
  }
  say "parasitics read for the top and [llength $instances] partitions"

  # Find the clock gates by their Liberty cells
  set partition_pattern "^([join $instances |])/"
  set clock_gates {}
  foreach instance [sta::network_leaf_instances] {
    if {[cell_kind [$instance liberty_cell]] eq "gate"} {
      lappend clock_gates $instance
    }
  }
  set gate_names [lmap gate $clock_gates {get_full_name $gate}]
  set gates_in_partitions [llength [lsearch -all -regexp $gate_names $partition_pattern]]
  say "[llength $clock_gates] clock gates, [expr {[llength $clock_gates] - $gates_in_partitions}] in the top and\
    $gates_in_partitions in the partitions"
  set faults {}
  if {[llength $clock_gates] == 0} {
    lappend faults "no clock gate found"
  }

  # Time each gate's enable with the constraints' derate, as sign-off does. The slow corner is judged on setup,
  # the fast one on hold.
  if {[string match slow* $corner]} {
    set enable_check setup
  } elseif {[string match fast* $corner]} {
    set enable_check hold
  } else {
    error "corner $corner is neither slow nor fast, so its enable check is not known"
  }
  set enables {}
  foreach gate $clock_gates {
    set pin [get_pins -quiet [get_full_name $gate]/GATE]
    if {$pin eq ""} {
      lappend faults "[get_full_name $gate] has no pin GATE"
      continue
    }
    if {[catch {list [figure $pin slack_max] [figure $pin slack_min]} slacks]} {
      lappend faults "untimed enable: $slacks"
      continue
    }
    lappend enables [list {*}$slacks [get_full_name $gate]]
  }
  set enables [lsort -real -index 0 $enables]
  set worst_setup [lindex $enables 0]
  set worst_hold [lindex [lsort -real -index 1 $enables] 0]
  if {[llength $enables] > 0} {
    say [format "enable setup slack worst %.3f ns at %s, hold slack worst %.3f ns at %s" \
      [lindex $worst_setup 0] [lindex $worst_setup 2] [lindex $worst_hold 1] [lindex $worst_hold 2]]
  }
  set column [expr {$enable_check eq "setup" ? 0 : 1}]
  set negative 0
  foreach enable $enables {
    if {[lindex $enable $column] < 0} {
      incr negative
    }
  }
  if {$negative > 0} {
    lappend faults "$negative clock gate enables with negative $enable_check slack"
  }

  # Report nominal delays: the constraints' 5% derate is for slack, not for the integrator's figures
  unset_timing_derate

  # Measure each clock from its port to every register and macro clock pin. A sink whose pin sees the clock
  # inverted (its rising arrival comes after its falling one) is taken on the port's falling edge.
  set shared [setting CLOCK_SHARED]
  set rows {}
  set summary {}
  set delay_of {}
  set sinks_of {}
  set register_of {}
  set macro_pins {}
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
      set pin_name [get_full_name $pin]
      dict set sinks_of $name $pin_name 1
      if {[get_property $master is_memory]} {
        incr macros
        dict set macro_pins $pin_name 1
      } else {
        dict set register_of [get_full_name [get_cells -of_objects $pin]] $pin_name
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {$rise <= $fall} {
        set delay [expr {$rise - $port_rise}]
      } else {
        set delay [expr {$rise - $port_fall}]
        incr inverted
      }
      dict set delay_of $pin_name $delay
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

  # Find register and macro clock pins that none of the clocks reach. The spare registers' clock pins are held by
  # tie cells, and are counted apart.
  set unclocked 0
  set tied 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin clocks] eq "" && ![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_clock_gate]} {
      set held 0
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set held 1
        }
      }
      if {$held} {
        incr tied
        continue
      }
      incr unclocked
      if {$unclocked <= 10} {
        say "no clock at [get_full_name $pin]"
      }
    }
  }
  say "$tied register clock pins held by tie cells (spare registers)"
  if {$unclocked > 0} {
    lappend faults "$unclocked clock pins reached by no clock"
  }

  # Walk from each clock gate to the registers behind it
  set all_sinks [dict merge {*}[dict values $sinks_of]]
  set gated {}
  set gate_rows {}
  foreach gate $clock_gates {
    set gate_name [get_full_name $gate]
    set registers 0
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      lassign [clock_tree $output $all_sinks] tree reached others
      foreach sink $reached {
        if {![dict exists $macro_pins $sink]} {
          dict set gated $sink 1
          incr registers
        }
      }
      if {[llength $others] > 0} {
        lappend faults "$gate_name reaches [llength $others] pins that are no buffer, inverter or register, first [lindex $others 0]"
      }
    }
    if {$registers == 0} {
      lappend faults "clock gate $gate_name reaches no register"
    }
    dict set gate_rows $gate_name $registers
  }
  say "[dict size $gated] registers behind the clock gates"

  # Split each gated clock's registers into gated and free-running, per level
  set split_rows {}
  foreach name [setting CLOCK_NAMES] {
    if {![dict exists $sinks_of $name]} {
      continue
    }
    set pins [dict keys [dict get $sinks_of $name]]
    set behind [llength [lmap pin $pins {if {[dict exists $gated $pin]} {set pin} else continue}]]
    if {$name ni $shared && $behind == 0} {
      continue
    }
    foreach level {top partitions} {
      set gated_delays {}
      set free_delays {}
      foreach pin $pins {
        if {[dict exists $macro_pins $pin] || ([regexp $partition_pattern $pin] != ($level eq "partitions"))} {
          continue
        }
        if {[dict exists $gated $pin]} {
          lappend gated_delays [dict get $delay_of $pin]
        } else {
          lappend free_delays [dict get $delay_of $pin]
        }
      }
      set level_gates 0
      dict for {gate_name registers} $gate_rows {
        if {[regexp $partition_pattern $gate_name] == ($level eq "partitions")} {
          incr level_gates
        }
      }
      lappend split_rows [list $name $level gated $level_gates {*}[spread $gated_delays]]
      lappend split_rows [list $name $level free - {*}[spread $free_delays]]
    }
  }

  # Collect every clock tree and its largest transitions. The sign-off command judges the slew at the clock pins
  # at typical. Here every pin of the tree is held at each corner to the 0.6 ns transition that the flow's repair
  # keeps on every net. CLOCK_SLEW_LIMIT replaces it only to try the check.
  set slew_limit 0.6
  if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set slew_limit [setting CLOCK_SLEW_LIMIT]
  }
  set on_tree {}
  set slew_rows {}
  set slew_worst {}
  foreach name [setting CLOCK_NAMES] {
    set clock [get_clocks -quiet $name]
    if {$clock eq "" || ![dict exists $sinks_of $name]} {
      continue
    }
    set root [lindex [get_property $clock sources] 0]
    lassign [clock_tree $root [dict get $sinks_of $name]] tree reached others
    dict set on_tree [get_full_name $root] 1
    if {[llength $others] > 0} {
      say "$name: reaches [llength $others] pins of other cells, first [lindex $others 0]"
    }
    set names [lsort -unique [lmap pin $tree {get_full_name $pin}]]
    foreach sink [dict keys [dict get $sinks_of $name]] {
      if {[lsearch -sorted $names $sink] < 0} {
        lappend tree [get_pins $sink]
      }
    }
    set slews {}
    set sink_worst 0.0
    set cells {}
    set tree_gates {}
    foreach pin $tree {
      set pin_name [get_full_name $pin]
      if {[dict exists $on_tree $pin_name]} {
        continue
      }
      dict set on_tree $pin_name 1
      set slew [figure $pin slew_max]
      lappend slews [list $slew $pin_name]
      if {[dict exists $sinks_of $name $pin_name]} {
        set sink_worst [expr {max($sink_worst, $slew)}]
      }
      set kind [pin_kind $pin]
      if {$kind in {buffer inverter}} {
        dict set cells [get_full_name [$pin instance]] 1
      } elseif {$kind eq "gate"} {
        dict set tree_gates [get_full_name [$pin instance]] 1
      }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach slew $slews {
      if {[lindex $slew 0] > $slew_limit} {
        incr over
      }
    }
    if {[llength $slews] == 0} {
      lappend faults "clock $name has no tree"
      continue
    }
    if {$over > 0} {
      lappend faults "$over pins of the $name tree over the slew bar of $slew_limit ns"
    }
    lappend slew_rows [list $name [llength $slews] [dict size $cells] [dict size $tree_gates] \
      [format %.3f [lindex $slews 0 0]] [format %.3f $sink_worst] $over]
    foreach slew [lrange $slews 0 9] {
      lappend slew_worst [list $name [format %.3f [lindex $slew 0]] [lindex $slew 1]]
    }
    lappend summary [format "%s slew %.3f ns" $name [lindex $slews 0 0]]
  }

  # Find the registers at the block's ports and at the partitions' pins, through buffers only. Clock trees and
  # ports held by case analysis are left out, and so is each flop's scan data and scan enable, because scan_en
  # reaches every scan flop through buffers alone.
  set port_registers {block {} partitions {}}
  set unregistered {block 0 partitions 0}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    if {[dict exists $on_tree [get_full_name $pin]] || [sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    set found [capturing_registers [neighbours $pin out wire] "" $register_of]
    if {[llength $found] == 0} {
      dict incr unregistered block
    }
    dict lappend port_registers block {*}$found
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set found [launching_register [lindex [neighbours $pin in wire] 0] "" $register_of]
    if {$found eq ""} {
      dict incr unregistered block
      continue
    }
    dict lappend port_registers block $found
  }
  foreach instance $instances {
    foreach boundary [get_pins $instance/*] {
      set inside {}
      set outside {}
      set connected [$boundary connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[string match $instance/* [get_full_name $pin]]} {
          lappend inside $pin
        } else {
          lappend outside $pin
        }
      }
      $connected finish
      set held [expr {[llength $inside] > 0 && [sta::pin_sim_logic_value [lindex $inside 0]] ne "X"}]
      set clocked [llength [lmap pin [concat $inside $outside] {
        if {[dict exists $on_tree [get_full_name $pin]]} {set pin} else continue
      }]]
      if {$held || $clocked > 0} {
        continue
      }
      if {[get_property $boundary direction] eq "input"} {
        set loads [lmap pin $inside {if {[$pin is_load]} {set pin} else continue}]
        set found [capturing_registers $loads $instance/ $register_of]
      } else {
        set driver [lindex [lmap pin $inside {if {[$pin is_driver]} {set pin} else continue}] 0]
        set found {}
        if {$driver ne ""} {
          set register [launching_register $driver $instance/ $register_of]
          if {$register ne ""} {
            set found [list $register]
          }
        }
      }
      if {[llength $found] == 0} {
        dict incr unregistered partitions
      }
      dict lappend port_registers partitions {*}$found
    }
  }
  set port_rows {}
  foreach group {block partitions} {
    set registers [lsort -unique [dict get $port_registers $group]]
    say "$group ports: [llength $registers] registers, [dict get $unregistered $group] port bits without a register\
      behind buffers alone"
    if {[llength $registers] == 0} {
      lappend faults "no register found at the $group ports"
    }
    foreach name [setting CLOCK_NAMES] {
      set delays {}
      set behind 0
      foreach register $registers {
        set pin [dict get $register_of $register]
        if {![dict exists $sinks_of $name $pin]} {
          continue
        }
        lappend delays [dict get $delay_of $pin]
        if {[dict exists $gated $pin]} {
          incr behind
        }
      }
      if {[llength $delays] > 0} {
        lappend port_rows [list $group $name $behind {*}[spread $delays]]
      }
    }
  }
  lappend summary "[llength $clock_gates] clock gates over [dict size $gated] registers"
  if {[llength $enables] > 0} {
    lappend summary [format "enable setup slack %.3f ns, hold %.3f ns" [lindex $worst_setup 0] [lindex $worst_hold 1]]
  }

  # Print the table and keep it for the integration notes
  set heading [format "%-9s %-11s %6s %9s %9s %9s %9s" clock sinks count "min ns" "max ns" "mean ns" "skew ns"]
  set lines [list "corner $corner, from the clock port to the register and macro clock pins" $heading]
  foreach row $rows {
    lappend lines [format "%-9s %-11s %6s %9s %9s %9s %9s" {*}$row]
  }

  # Gated and free-running registers
  lappend lines "" "corner $corner, registers behind clock gates and on the free-running tree, macros left out"
  set split_format "%-9s %-11s %-6s %6s %6s %9s %9s %9s %9s"
  lappend lines [format $split_format clock level sinks gates count "min ns" "max ns" "mean ns" "skew ns"]
  foreach row $split_rows {
    lappend lines [format $split_format {*}$row]
  }

  # Port registers
  lappend lines "" "corner $corner, registers at the block's ports and at the partitions' pins"
  set port_format "%-11s %-9s %6s %6s %9s %9s %9s %9s"
  lappend lines [format $port_format ports clock gated count "min ns" "max ns" "mean ns" "skew ns"]
  foreach row $port_rows {
    lappend lines [format $port_format {*}$row]
  }

  # Clock gate enables, worst setup first
  lappend lines "" "corner $corner, slack at the clock gates' enables, $enable_check judged, worst ten by setup"
  set enable_format "%-60s %9s %9s %9s"
  lappend lines [format $enable_format gate "setup ns" "hold ns" registers]
  foreach enable [lrange $enables 0 9] {
    lassign $enable setup hold gate_name
    lappend lines [format $enable_format $gate_name [format %.3f $setup] [format %.3f $hold] [dict get $gate_rows $gate_name]]
  }
  if {[llength $enables] > 0} {
    lappend lines [format "worst hold slack %.3f ns at %s" [lindex $worst_hold 1] [lindex $worst_hold 2]]
  }

  # Clock slew
  lappend lines "" "corner $corner, largest transition at the clock tree pins, bar $slew_limit ns"
  set slew_format "%-9s %6s %6s %6s %9s %9s %6s"
  lappend lines [format $slew_format clock pins cells gates "worst ns" "sinks ns" over]
  foreach row $slew_rows {
    lappend lines [format $slew_format {*}$row]
  }
  lappend lines [format "%-9s %9s  %s" clock "slew ns" pin]
  foreach row $slew_worst {
    lappend lines [format "%-9s %9s  %s" {*}$row]
  }
  foreach line $lines {
    say $line
  }
  set file [open $result w]
  puts $file [join $lines \n]
  close $file

  # Keep every gate's enable slack beside the result, worst setup first
  set file [open "[file rootname $result]_gates.txt" w]
  puts $file "corner $corner, slack at every clock gate's enable"
  puts $file [format $enable_format gate "setup ns" "hold ns" registers]
  foreach enable $enables {
    lassign $enable setup hold gate_name
    puts $file [format $enable_format $gate_name [format %.3f $setup] [format %.3f $hold] [dict get $gate_rows $gate_name]]
  }
  close $file

  if {[llength $faults] > 0} {
    error [join $faults ", "]
  }
  say "PASSED corner $corner: [join $summary {, }]"
} error]} {
  say "FAILED $error"
  exit 1
}

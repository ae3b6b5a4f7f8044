# Layout flow procedures from the clock tree on

# Open a stage written after the clock tree. The constraints then count the port budgets from the tree's mean
# arrival, so the flag is set before they are read.
proc load_clocked_stage {stage} {
  set ::clock_tree_built 1
  load_stage $stage
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and time with them. Extraction drops the router's patches, so the stage's database
# must be written first.
proc extract_routed_parasitics {stage} {
  set spef [file join $::build_dir $stage.spef]
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $spef
  read_spef $spef
}

# Registers that capture a macro's outputs, through the buffers that repair may have put between them
proc macro_output_registers {macros} {
  set found {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
              lappend found $inst
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
              foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                  lappend next [$out getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return [lsort -unique $found]
}

# Extract the routed wires as extract_routed_parasitics does, then time each corner with its capacitance scaled as
# the sign-off command scales it: scales is a list of corner and factor
proc extract_scaled_parasitics {stage scales} {
  extract_routed_parasitics $stage
  set spef [file join $::build_dir $stage.spef]
  foreach {corner factor} $scales {
    set scaled [file join $::build_dir ${stage}_$corner.spef]
    exec python3 [file join [file dirname $::env(FLOW_LIB)] .. scripts scale_spef.py] --spef $spef --scale $factor \
      --out $scaled
    read_spef -corner $corner $scaled
  }
}

# Clock pins of a register or macro instance
proc clock_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isClocked] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# Clock arrival at a register's clock pin in ns: the latest (max), the slow corner's where several are loaded, or
# with edge capture the arrival that a setup check at the first corner of the session takes for the register's
# data pin, which the constraints' early derate shortens
proc clock_pin_arrival {pin {edge max}} {
  if {$edge eq "max"} {
    return [get_property $pin arrival_max_rise]
  }
  set corner [lindex [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}] 0]
  set data [get_pins -quiet "[get_full_name [get_property $pin instance]]/D"]
  set ends [find_timing_paths -to $data -path_delay max -corner $corner]
  if {![llength $data] || ![llength $ends]} {
    error "no setup check at [get_full_name $pin] to read its capture clock from"
  }
  set end [lindex $ends 0]
  set period [get_property [get_property $end endpoint_clock] period]
  # The path end gives seconds; the session's times are in ns
  set arrival [expr {[$end target_clk_arrival] * 1e9 - $period}]
  if {$arrival < 0 || $arrival > 10 * $period} {
    error "capture clock arrival of $arrival ns at [get_full_name $pin] is out of range"
  }
  return $arrival
}

# Clock arrivals at a macro's clock pins, the latest, and at its output registers, the latest or with register_edge
# capture as setup takes them under the constraints' early derate: {macro_pins registers {net pins}}
proc macro_clock_arrivals {macro {register_edge max}} {
  set macro_times [lmap iterm [clock_iterms $macro] \
    {clock_pin_arrival [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]}]
  set register_times {}
  set leaves [dict create]
  foreach register [macro_output_registers [list $macro]] {
    foreach iterm [clock_iterms $register] {
      set pin "[$register getName]/[[$iterm getMTerm] getName]"
      lappend register_times [clock_pin_arrival [get_pins $pin] $register_edge]
      dict lappend leaves [[$iterm getNet] getName] $pin
    }
  }
  return [list $macro_times $register_times $leaves]
}

# Print each macro's clock lead over its output registers
proc report_macro_clock_lead {macros {register_edge max}} {
  foreach macro $macros {
    lassign [macro_clock_arrivals $macro $register_edge] macro_times register_times
    set lead [expr {[tcl::mathfunc::min {*}$register_times] - [tcl::mathfunc::max {*}$macro_times]}]
    puts [format "macro clock lead (registers %s): %s %.3f ns, clock pins at %.3f to %.3f ns, %d output registers at %.3f to %.3f ns" \
      $register_edge [$macro getName] $lead [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
      [llength $register_times] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
  }
}

# Clock each macro's output registers at least lead ns after the macro. Where the tree gives less, a small clock
# buffer goes before every eight neighbouring registers on their leaf net, and another behind it while that is not
# enough, so the lead comes in steps of about 0.1 ns with sharp edges. The tree builder ignores latencies set on
# pins, so the lead is built after the tree, and the buffers are kept from repair.
proc lead_macro_clocks {macros lead cell {register_edge max}} {
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set short 0
    foreach macro $macros {
      lassign [macro_clock_arrivals $macro $register_edge] macro_times register_times leaves
      set macro_latest [tcl::mathfunc::max {*}$macro_times]
      dict for {net pins} $leaves {
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {clock_pin_arrival [get_pins $pin] $register_edge}]]
        if {$earliest - $macro_latest >= $lead} {
          continue
        }
        set pins [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 1]}]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
          set group [lmap entry [lrange $pins $first [expr {$first + 7}]] {lindex $entry 0}]
          set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -buffer_name macro_clock_lead \
            -net_name macro_clock_lead]
          set_dont_touch $delay
          incr added
        }
        incr short
      }
    }
    if {!$short} {
      break
    }
  }
  puts "macro clock lead: $added $cell cells added for a lead of $lead ns"
}

# Give each clock that the tree builder left without a tree, as it may a clock of ten registers or fewer, one
# buffer at its port
proc buffer_bare_clocks {cell} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set bare [llength [lmap iterm [$net getITerms] {expr {[$iterm isClocked] ? $iterm : [continue]}}]]
      if {$bare} {
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name [get_name $clock]_root \
          -net_name [get_name $clock]_root]
        set_dont_touch $buffer
        puts "clock [get_name $clock]: $bare clock pins hung straight on the port, buffered"
      }
    }
  }
}

# Print a port's buffer tree and stop where a net in it drives more than the fanout limit
proc check_buffer_tree {port fanout_limit} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set buffers 0
  set levels 0
  set sinks 0
  set largest 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set largest [expr {max($largest, [llength $loads])}]
      foreach load $loads {
        set inst [$load getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : [continue]}}] 0]
        } else {
          incr sinks
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set nets $next
  }
  puts "buffer tree $port: $sinks loads through $buffers buffers in $levels levels, largest fanout $largest"
  if {$largest > $fanout_limit} {
    error "buffer tree $port: a net drives $largest pins, over the limit of $fanout_limit"
  }
}

# Print hold at the fast corner, where it binds, beside the stage report
proc report_fast_hold {stage} {
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner fast -digits 3 \
    > [file join $::build_dir reports ${stage}_hold_fast.rpt]
  puts [format "report: %s fast hold %.3f ns tns %.3f ns" $stage [worst_slack -min -corner fast] \
    [total_negative_slack -min -corner fast]]
}

# Stop where a cell's supply pin is on no net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supply pins on no net: $open"
  }
  puts "supply pins: all on their nets"
}

# Put an antenna diode on a net at x y in database units, for detailed placement to legalize nearby
proc place_antenna_cell {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set name "partition_antenna_[llength [$block getInsts]]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Print the signal ports that meet logic with no buffer between, leaving out those whose net is kept bare
proc check_port_buffers {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate|antennanp)} [$master getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  puts "port buffers: [llength $bare] ports meet logic with no buffer [lrange $bare 0 9]"
}

# Put a buffer on each signal port whose net still meets logic after repair, which can join loads to a port's net
# that buffer_ports had given a buffer. Clock ports and nets kept bare are left alone, as check_port_buffers does.
proc buffer_bare_ports {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate|antennanp)} [$master getName]]} {
        set bare 1
        break
      }
    }
    if {$bare} {
      # Keep brackets of a bus port out of the names, where the parasitics' instance names would not match them
      regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
      set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_$name -net_name port_$name]
      set_dont_touch $buffer
      puts "port buffers: [$bterm getName] met logic, buffered"
      incr added
    }
  }
  puts "port buffers: $added ports buffered again"
}

# Take out the buffers that placement repair put behind the tie cells, so that each tied pin can get a tie cell of
# its own. Timing passes over constant nets, so these buffers were sized for nothing and drive long wires slowly.
proc remove_tie_buffers {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend nets {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    }
  }
  set buffers {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend buffers [$inst getName]
          lappend next {*}[lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        }
      }
    }
    set nets $next
  }
  # Name the buffers, since remove_buffers with no instance takes out every buffer
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "tie buffers: [llength $buffers] removed"
}

# Place, size and orientation of every cell, to find what an ECO round changed
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Take the detailed wires off every signal net that meets a cell added, resized, moved or turned since the
# snapshot, so that the router lays them again from the incremental global routes. Nets of untouched cells keep
# their wires.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [dict size $nets] nets touched, $unrouted of them unrouted"
  return [dict size $nets]
}

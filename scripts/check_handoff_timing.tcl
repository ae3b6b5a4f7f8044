# Hand-off timing views in an integrator's wrapper

proc say {text} {
  puts "handoff_timing: $text"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no setting $name"
  }
  return $::env($name)
}

# Return a list setting, where "-" stands for none
proc list_setting {name} {
  set value [setting $name]
  if {$value eq "-"} {
    return {}
  }
  return $value
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# Return a finite slack, or nothing where no check reaches
proc finite {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc pin_slack {pin kind} {
  return [finite [get_property $pin slack_$kind]]
}

proc figure {slack} {
  if {$slack eq ""} {
    return "none"
  }
  return "[format %.3f $slack] ns"
}

# Return the worst slack of the paths through any of the pins
proc worst_path_slack {kind pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -through $pins -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [finite $worst]
}

if {[catch {
  set block [setting HANDOFF_BLOCK]
  set instances [setting HANDOFF_INSTANCES]
  set wrapper [setting HANDOFF_WRAPPER_TOP]
  set corner [setting HANDOFF_CORNER]
  set mode [setting HANDOFF_MODE]
  say "timing $block in $wrapper at $corner in $mode"

  # Read what an integrator gets: the kit's technology and cells, the macros' and the block's abstracts and
  # timing views
  foreach lef [setting HANDOFF_LEFS] {
    need_file $lef
    read_lef $lef
  }
  foreach lib [setting HANDOFF_LIBS] {
    need_file $lib
    read_liberty $lib
  }
  set netlist [setting HANDOFF_NETLIST]
  need_file $netlist
  read_verilog $netlist
  link_design $wrapper

  # Check that every instance is bound to the block's timing view
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      error "no instance $instance in $wrapper"
    }
    set master [get_lib_cells -of_objects $cell]
    if {$master eq "" || [get_name $master] ne $block} {
      error "$instance is not bound to a Liberty cell $block"
    }
  }
  say "linked $wrapper: $instances bound to [get_full_name $master], [llength [get_cells *]] instances"

  # Read the mode's constraints, and the wrapper's extracted wires where it has them
  set sdc [setting HANDOFF_SDC]
  need_file $sdc
  read_sdc $sdc
  foreach spef [list_setting HANDOFF_SPEF] {
    need_file $spef
    read_spef $spef
    say "wires read from [file tail $spef]"
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    error "the constraints define no clock"
  }
  say "constraints read: clocks $clocks"

  # Place the wrapper's registers at the block's mean insertion delay, as a chip clock tree balanced to the block
  # would, and keep the block's clock pins propagated, since its arcs already hold its own insertion delay
  set latencies [list_setting HANDOFF_LATENCIES]
  if {[llength $latencies]} {
    set wrapper_registers 0
    foreach pin [all_registers -clock_pins] {
      if {[lsearch -exact $instances [file dirname [get_full_name $pin]]] >= 0} {
        continue
      }
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      if {![dict exists $latencies $clock]} {
        error "no insertion delay for clock $clock at [get_full_name $pin]"
      }
      set_clock_latency [dict get $latencies $clock] $pin
      incr wrapper_registers
    }
    say "$wrapper_registers wrapper registers at the block's mean insertion delay: $latencies"
  }

  # Sort the block's signal pins into those with a setup or hold check, constants and the rest
  set constants [list_setting HANDOFF_CONSTANTS]
  set unchecked [list_setting HANDOFF_UNCHECKED]
  set block_pins [get_pins [lmap instance $instances { string cat $instance /* }]]
  set timed 0
  set untimed {}
  set skipped 0
  foreach pin $block_pins {
    set name [get_full_name $pin]
    regsub {\[.*\]$} [file tail $name] {} port
    if {[get_property $pin is_clock] || $port in $constants} {
      incr skipped
      continue
    }
    if {[pin_slack $pin max] ne "" || [pin_slack $pin min] ne ""} {
      incr timed
    } elseif {$port ni $unchecked} {
      lappend untimed $name
    }
  }
  say "$timed block pins timed, [llength $untimed] signal pins without a check, $skipped clock or constant pins left out"

  # Check that each scan input has a setup check and each scan output a late arc. Their hold is not enough, since
  # the chip's scan routing and scan_en tree into the block would then go unchecked for setup.
  set scan_inputs [list_setting HANDOFF_SCAN_INPUTS]
  set scan_outputs [list_setting HANDOFF_SCAN_OUTPUTS]
  set scan_faults {}
  if {[llength $scan_inputs] || [llength $scan_outputs]} {
    foreach {kind ports fault} [list input $scan_inputs "scan inputs without a setup check" \
                                  output $scan_outputs "scan outputs without a max-delay arc"] {
      set count 0
      set worst ""
      set missing {}
      foreach pin $block_pins {
        regsub {\[.*\]$} [file tail [get_full_name $pin]] {} port
        if {$port ni $ports} {
          continue
        }
        incr count
        set slack [pin_slack $pin max]
        if {$slack eq ""} {
          lappend missing [get_full_name $pin]
        } elseif {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      say "scan ${kind}s ($ports): $count pins, [llength $missing] without a max check, worst max slack [figure $worst]"
      if {$count == 0} {
        lappend scan_faults "no scan $kind pins ($ports)"
      } elseif {[llength $missing]} {
        set more [expr {[llength $missing] > 10 ? " and [expr {[llength $missing] - 10}] more" : ""}]
        lappend scan_faults "$fault: [join [lrange $missing 0 9] {, }]$more"
      }
    }
  }

  # Count the endpoints that nothing constrains, apart from pins that the view gives no check by design
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set endpoints [setting HANDOFF_ENDPOINTS]
  set open_ends {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {![regexp {^\S+$} $name]} {
      continue
    }
    if {[lsearch -exact $instances [file dirname $name]] >= 0} {
      regsub {\[.*\]$} [file tail $name] {} port
      if {$port in $unchecked} {
        continue
      }
    } elseif {$endpoints eq "instances"} {
      continue
    }
    lappend open_ends $name
  }
  say "[llength $open_ends] unconstrained endpoints on $endpoints beyond the view's unchecked pins ($unchecked)"

  # Report the worst paths through the block
  set setup [finite [worst_slack -max]]
  set hold [finite [worst_slack -min]]
  report_checks -path_delay max -through $block_pins -format full_clock_expanded -digits 3
  report_checks -path_delay min -through $block_pins -format full_clock_expanded -digits 3
  set block_setup [worst_path_slack max $block_pins]
  set block_hold [worst_path_slack min $block_pins]
  say "worst slack setup [figure $setup], hold [figure $hold]; through the block setup [figure $block_setup],\
    hold [figure $block_hold]"

  set faults {}
  if {$timed == 0 || $block_setup eq "" || $block_hold eq ""} {
    lappend faults "no timed path reaches the block"
  }
  if {[llength $untimed] > 0} {
    lappend faults "block pins without a check: [lrange $untimed 0 9]"
  }
  if {[llength $open_ends] > 0} {
    lappend faults "unconstrained endpoints: [lrange $open_ends 0 9]"
  }
  lappend faults {*}$scan_faults
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    lappend faults "negative slack, setup [figure $setup], hold [figure $hold]"
  }
  if {[llength $faults] > 0} {
    error [join $faults "; "]
  }
  say "PASSED $mode: $timed block pins timed, worst slack setup [figure $setup], hold [figure $hold]"
} error]} {
  say "FAILED $error"
  exit 1
}

# Layout flow procedures

set ::build_dir $::env(BUILD_DIR)
set ::level $::env(LEVEL)

# Read technology, cells, macros and one Liberty set per timing corner
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }

  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the level's constraints and the wire values of the kit
proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }

  # Keep the technology LEF's cut resistance (20 ohm a via on Metal1 to Metal5). The platform's wire values set
  # every via to a ten-thousandth of it, so the flow's extraction counted about a quarter of sign-off's signal
  # resistance and its setup slack ran 0.2 to 0.5 ns ahead of sign-off's on long wires with weak drivers.
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts $layer [$layer getResistance]
    }
  }
  source $::env(RC_SETTINGS)
  foreach {layer ohms} $cuts {
    $layer setResistance $ohms
  }
}

# Keep signals and clocks on Metal2 to Metal5, under the supply's TopMetal layers
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Open the database that a stage wrote
proc load_stage {stage} {
  read_db [file join $::build_dir $stage.odb]
  read_constraints
  set_signal_layers
  keep_spare_cells
}

# Write a stage's database and its DEF for the open tools and the sign-off command
proc save_stage {stage {def_name ""}} {
  if {$def_name eq ""} {
    set def_name $stage.def
  }
  check_spare_cells $stage
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $def_name]
  puts "stage $stage: wrote $stage.odb and $def_name"
}

# Source a project hook, such as scan insertion, where one stands
proc run_flow_hook {name} {
  set hook [file join $::env(FLOW_LIB) $name.tcl]
  if {[file exists $hook]} {
    puts "flow hook $name"
    uplevel #0 [list source $hook]
    return 1
  }
  puts "flow hook $name: not present, skipped"
  return 0
}

# Instances of hard macros (SRAMs and partitions), ordered by name
proc macro_instances {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  set names [list [$a getName] [$b getName]]
  if {[lindex $names 0] eq [lindex $names 1]} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary $names] 0] eq [lindex $names 0] ? -1 : 1}]
}

# Round a length in microns down or up to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Areas in square microns of the standard cells and of the macros
proc cell_and_macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Place a macro with its lower left corner at x y in microns and fix it
proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Keep standard cells a margin away from a macro: left, bottom, right, top in microns
proc macro_keepout {inst left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set die [$block getDieArea]
  set x1 [expr {max([$die xMin], [$box xMin] - round($left * $dbu))}]
  set y1 [expr {max([$die yMin], [$box yMin] - round($bottom * $dbu))}]
  set x2 [expr {min([$die xMax], [$box xMax] + round($right * $dbu))}]
  set y2 [expr {min([$die yMax], [$box yMax] + round($top * $dbu))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Write the timing, area and congestion reports of a stage and print their summary
proc report_stage {stage} {
  set reports [file join $::build_dir reports]
  file mkdir $reports
  set corner [lindex [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}] 0]

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner $corner -fields {slew cap fanout} \
    -digits 3 > [file join $reports ${stage}_setup.rpt]
  report_checks -path_delay max -group_path_count 50 -sort_by_slack -corner $corner -format end \
    > [file join $reports ${stage}_endpoints.rpt]
  report_checks -path_delay min -group_path_count 5 -corner $corner -digits 3 > [file join $reports ${stage}_hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_limits.rpt]
  report_design_area > [file join $reports ${stage}_area.rpt]

  set wns [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  lassign [cell_and_macro_area] cells macros
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      incr count
    }
  }
  puts [format "report: %s wns %.3f ns tns %.3f ns hold %.3f ns cells %d cell_area %.0f um2 macro_area %.0f um2" \
    $stage $wns $tns $hold $count $cells $macros]

  # Time the functional mode too: the flow leaves scan_en free, so that shift paths get hold repair, and
  # its paths are then timed at the core clock's period
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner $corner -fields {slew cap fanout} \
    -digits 3 > [file join $reports ${stage}_func_setup.rpt]
  puts [format "report: %s func wns %.3f ns tns %.3f ns" $stage \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  unset_case_analysis [get_ports scan_en]
}

# Lay routing tracks on the cells' grid: 0.48 um across upright layers, 0.42 um across flat ones
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_signal_layers
}

# Place ports in the given order along one edge, from x_start at a fixed pitch
proc place_ports_in_row {ports edge x_start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Ports of a bus found by query, lowest bit first, or the single port of that name
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    set open [string length $name]
    if {[string range $port 0 $open] eq "$name\[" && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Move each register that a macro output drives alone, through repair buffers if placement added them, to
# that pin, just outside the keep-out on the pin side. Detailed placement then legalizes them where they stand.
proc pull_registers_to_macro_pins {macros keepout {depth_limit 6}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap [expr {round($keepout * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach macro $macros {
    set box [$macro getBBox]
    set pins_down [expr {[$macro getOrient] in {R0 MY}}]
    set y [expr {$pins_down ? [$box yMin] - $gap - $row_height : [$box yMax] + $gap}]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set net [$iterm getNet]
      for {set depth 0} {$depth < $depth_limit} {incr depth} {
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[[$inst getMaster] isSequential]} {
          incr moved
          break
        }
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          break
        }
        set net [$output getNet]
      }
    }
  }
  puts "pulled $moved registers to their macro pins"
}

source [file join [file dirname [info script]] spare_cells.tcl]

# Move the cells that repair left in a macro's pin band without serving the macro out of the band, to the band's
# nearer end, level with the centre of the pins that they connect to. Legalizing puts a buffer placed over a macro
# into the nearest rows, which under an inner packet buffer bank is the bank's own pin band: its wires then run
# along the band instead of over the bank, where the band's tracks are the strip's tightest.
proc clear_macro_bands {macros {clearance 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gap [expr {round($clearance * $dbu)}]
  set moved 0
  foreach macro $macros {
    set box [$macro getBBox]
    set band_top [$box yMin]
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y >= $band_top} {
        continue
      }

      # Keep the cells on the macro's own nets and those whose connections lie in the band
      set serves 0
      set sum_x 0.0
      set sum_y 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $macro} {
            set serves 1
          }
          if {$other_inst ne $inst} {
            lassign [$other_inst getLocation] other_x other_y
            set sum_x [expr {$sum_x + $other_x}]
            set sum_y [expr {$sum_y + $other_y}]
            incr pins
          }
        }
      }
      if {$serves || !$pins} {
        continue
      }
      set centre_x [expr {$sum_x / $pins}]
      set centre_y [expr {$sum_y / $pins}]
      if {$centre_y < $band_top && $centre_x >= [$box xMin] && $centre_x < [$box xMax]} {
        continue
      }
      set to_x [expr {abs($centre_x - [$box xMin]) < abs($centre_x - [$box xMax]) ? [$box xMin] - $gap - [[$inst getMaster] getWidth] : [$box xMax] + $gap}]
      set to_y [expr {max([$core yMin], min(round($centre_y), [$box yMax] - $gap))}]
      $inst setLocation [expr {round($to_x)}] $to_y
      incr moved
    }
  }
  puts "macro bands: $moved cells moved out"
  return $moved
}

# Montilla-RDO top routing

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage cts

# Protect the nets across the partitions' edges with diodes, since an abstract need not carry the antenna values of
# the partitions' own gates and wires. A diode goes beside each partition input that a top net reaches, in the row
# next to the pin's edge (the band for the region inputs), and beside each gate that a partition drives.
proc place_partition_diode {net x y} {
  # Lift the region nets' protection from repair for the diode alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  place_antenna_cell $net $x $y
  $net setDoNotTouch $kept
}

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partitions [macro_instances readout_group]
set diodes 0
foreach partition $partitions {
  set bottom [[$partition getBBox] yMin]
  set top [[$partition getBBox] yMax]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[llength [$net getITerms]] < 2} {
        continue
      }
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] > ($bottom + $top) / 2 ? $top + $row_height : $bottom - $row_height}]
      place_partition_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          place_partition_diode $net $x $y
          incr diodes
        }
      }
    }
  }
}
puts "partition antennas: $diodes diodes"
global_connect
check_supply_pins
detailed_placement
check_placement -verbose

# Leave the global router room on the crowded lower layers, so that detailed routing converges
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally, and stop on overflow
global_route -verbose -congestion_report_file [file join $build_dir reports route_congestion.rpt]

# Judge timing on the global routes before detailed routing
estimate_parasitics -global_routing
report_stage global_route
report_fast_hold global_route

# Repair setup and then hold on the global routes, which the tree's estimates left short, and route the changes.
# Sign-off's extracted setup slack at the slow corner came out near the global routes' estimate (-0.620 against
# -0.629 ns at the RTL freeze), so setup is repaired here, where the wires are known. The margin covers the rest:
# with 0.1 ns the flow's extracted slack read +0.174 ns and sign-off's -0.078 ns, on the register read multiplexer,
# since the flow's extraction counts less resistance in vias than sign-off's. The repair sizes no cell down and
# takes no buffer out: with both allowed it traded slack for area and took the top to -0.153 ns, and its few-cell
# steps alone stopped at the packet buffer's read registers, which no sizing helps. Slews are held under 0.6 ns
# here too, as after the tree.
global_route -start_incremental
set_max_transition 0.6 [current_design]
repair_design
repair_timing -setup -setup_margin 0.3 -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_fast_hold global_route_repair

# Protect the gates of long nets
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# Route in detail
detailed_route -output_drc [file join $build_dir reports route_drc.rpt] -verbose 1
check_antennas -report_file [file join $build_dir reports route_antennas.rpt]

save_stage route

# Time the extracted wires, and see the SRAM clock lead on them
extract_routed_parasitics route
report_stage route
report_fast_hold route
report_macro_clock_lead [macro_instances RM_IHPSG13_*]

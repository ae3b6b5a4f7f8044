# Montilla-RDO top power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Join cell, SRAM and partition supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# Widths and gaps of the top's straps in microns, derived in the floorplan document. TopMetal2 lines wider than
# 5 um keep 5 um from their neighbours (TM2.bR).
set riser_width 20.0
set strap_width 10.0
set channel_strap_width 3.0
set channel_strap_gap 2.0
set channel_halo 5.0
set bus_width 20.0
set bus_gap 10.0
set wide_gap 5.0
set outline_gap 2.0
set pin_width 20.0
set pin_height 25.0
set riser_overlap 20.0

# Draw one supply wire on the given layer, in microns
proc supply_wire {net layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

# Find the partitions' supply pins on TopMetal1: the straps that run the full height, and the shorter pieces over
# their SRAMs, by net
set partitions [macro_instances readout_group]
set first_box [[lindex $partitions 0] getBBox]
set partition_bottom [expr {[$first_box yMin] / double($dbu)}]
set partition_top [expr {[$first_box yMax] / double($dbu)}]
set partition_straps {}
set partition_pieces {}
foreach partition $partitions {
  if {[$partition getOrient] ne "R0"} {
    error "partition [$partition getName] is not in R0"
  }
  set origin_x [lindex [$partition getLocation] 0]
  set height [[$partition getMaster] getHeight]
  foreach net {VDD VSS} {
    foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal1} {
          continue
        }
        set left [expr {($origin_x + [$box xMin]) / double($dbu)}]
        set right [expr {($origin_x + [$box xMax]) / double($dbu)}]
        if {[$box yMin] == 0 && [$box yMax] == $height} {
          lappend partition_straps [list $net [expr {($left + $right) / 2}] [expr {$right - $left}]]
        } elseif {[$box yMin] > 0 && [$box yMax] < $height} {
          lappend partition_pieces [list $net $left $right]
        }
      }
    }
  }
}
set partition_straps [lsort -unique -real -index 1 $partition_straps]
set partition_pieces [lsort -unique -real -index 1 $partition_pieces]
puts "grid: [llength $partition_straps] supply straps and [llength $partition_pieces] shorter pieces in the\
  partitions"

# Lay TopMetal2 straps across the strip, VDD and VSS in turn from just above the pins, as many as leave the risers
# above them a reach down into the strip
set bus_bottom $pin_height
set buses {}
set net VDD
for {set y $bus_bottom} {$y + $bus_width + $wide_gap + $riser_overlap <= $partition_bottom} \
    {set y [expr {$y + $bus_width + $bus_gap}]} {
  lappend buses [list $net $y]
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}
set riser_bottom [expr {[lindex $buses end 1] + $bus_width + $wide_gap}]

# Place five block pins of each supply at the bottom edge, one VDD and one VSS pin in each fifth of the width. Each
# pin is the foot of a TopMetal2 column that rises to the lowest strap of its net, through gaps in the straps of
# the other net on its way. The supply pads lie below the pins.
set pins {}
foreach {net offset} {VDD 0.4 VSS 0.6} {
  set column_top [expr {[lindex [lsearch -inline -index 0 $buses $net] 1] + $bus_width}]
  for {set fifth 0} {$fifth < 5} {incr fifth} {
    set x [snap_down [expr {($fifth + $offset) * $die_width / 5}] 0.48]
    lappend pins [list $net $x $column_top]
    supply_wire $net TopMetal2 [expr {$x - $pin_width / 2}] 0 [expr {$x + $pin_width / 2}] $column_top
  }
}
set pins [lsort -real -index 1 $pins]
foreach bus $buses {
  lassign $bus net y
  set start 0.0
  foreach pin $pins {
    lassign $pin pin_net x column_top
    if {$pin_net ne $net && $column_top > $y} {
      supply_wire $net TopMetal2 $start $y [expr {$x - $pin_width / 2 - $wide_gap}] [expr {$y + $bus_width}]
      set start [expr {$x + $pin_width / 2 + $wide_gap}]
    }
  }
  supply_wire $net TopMetal2 $start $y $die_width [expr {$y + $bus_width}]
}

# Give the rows of each channel between the partitions a VSS and a VDD strap of their own, over the full height,
# centred on the channel's sites so that every rail meets the whole width of both
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set top_metal1_straps {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set left [expr {[[[lindex $partitions [expr {$index - 1}]] getBBox] xMax] / double($dbu) + $channel_halo}]
  set right [expr {[[[lindex $partitions $index] getBBox] xMin] / double($dbu) - $channel_halo}]
  set centre [expr {([snap_up [expr {$left - $core_left}] 0.48] + [snap_down [expr {$right - $core_left}] 0.48]) / 2 \
    + $core_left}]
  foreach {net side} {VSS -1 VDD 1} {
    set x [expr {$centre + $side * ($channel_strap_width + $channel_strap_gap) / 2}]
    lappend top_metal1_straps [list $net $x $channel_strap_width 0 [expr {($core_top + $die_top) / 2}]]
  }
}

# Lay a TopMetal2 riser over each partition supply strap, from the strip's top up to the die's top edge, and a
# TopMetal1 strap under it in the strip and in the band. The partitions block TopMetal1, so the risers carry the
# current up across them.
set risers {}
foreach strap $partition_straps {
  lassign $strap net x
  lappend risers [list $net [expr {$x - $riser_width / 2}] [expr {$x + $riser_width / 2}] $strap]
  lappend top_metal1_straps [list $net $x $strap_width 0 [expr {$partition_bottom - $outline_gap}]]
  lappend top_metal1_straps [list $net $x $strap_width [expr {$partition_top + $outline_gap}] \
    [expr {($core_top + $die_top) / 2}]]
}

# Join each shorter piece to the nearest riser or channel strap of its net, on the side with no strap of the other
# net in between, by widening TopMetal2 over the gap; at either die edge a TopMetal1 strap of its own carries it
# down to the strip. Otherwise the piece would hang on the partition alone.
foreach piece $partition_pieces {
  lassign $piece net left right
  set reach_left 0.0
  set reach_right $die_width
  foreach strap $partition_straps {
    lassign $strap strap_net x
    if {$strap_net ne $net && $x < $left} {
      set reach_left [expr {max($reach_left, $x)}]
    } elseif {$strap_net ne $net && $x > $right} {
      set reach_right [expr {min($reach_right, $x)}]
    }
  }
  set joins {}
  foreach strap $top_metal1_straps {
    lassign $strap strap_net x width
    if {$strap_net eq $net && $x < $left && $x > $reach_left} {
      lappend joins [list [expr {$left - $x + $width / 2}] [expr {$x - $width / 2}] $right]
    } elseif {$strap_net eq $net && $x > $right && $x < $reach_right} {
      lappend joins [list [expr {$x + $width / 2 - $right}] $left [expr {$x + $width / 2}]]
    }
  }
  if {![llength $joins]} {
    if {$reach_left == 0.0} {
      lappend joins [list $left 0.0 $right]
      lappend top_metal1_straps [list $net [expr {$left / 2}] [expr {$left - 2 * $outline_gap}] 0 \
        [expr {$partition_bottom - $outline_gap}]]
    } elseif {$reach_right == $die_width} {
      lappend joins [list [expr {$die_width - $right}] $left $die_width]
      lappend top_metal1_straps [list $net [expr {($right + $die_width) / 2}] \
        [expr {$die_width - $right - 2 * $outline_gap}] 0 [expr {$partition_bottom - $outline_gap}]]
    } else {
      error "the $net piece at x $left um of a partition reaches nothing of its net"
    }
  }
  lassign [lindex [lsort -real -index 0 $joins] 0] length join_left join_right
  lappend risers [list $net $join_left $join_right]
}

# Keep each riser 5 um from the joins of the other net beside it, while it still covers its strap with a via. Joins
# of the two nets must not meet: pieces of the two nets side by side, each with the other's strap beyond, would
# need joins that cross.
set joined [lmap riser $risers {expr {[llength $riser] == 3 ? $riser : [continue]}}]
foreach a $joined {
  foreach b $joined {
    lassign $a net_a left_a right_a
    lassign $b net_b left_b right_b
    if {$net_a eq "VDD" && $net_b eq "VSS" && $left_a < $right_b + $wide_gap && $left_b < $right_a + $wide_gap} {
      error [format "the VDD join at x %.2f-%.2f um and the VSS join at x %.2f-%.2f um come within 5 um" \
        $left_a $right_a $left_b $right_b]
    }
  }
}
set via_reach [expr {0.9 + 2 * 0.5}]
foreach riser $risers {
  lassign $riser net left right strap
  if {$strap ne ""} {
    lassign $strap strap_net centre width
    foreach join $joined {
      lassign $join join_net join_left join_right
      if {$join_net eq $net} {
        continue
      } elseif {$join_right <= $centre && $join_right + $wide_gap > $left} {
        set left [expr {$join_right + $wide_gap}]
      } elseif {$join_left > $centre && $join_left - $wide_gap < $right} {
        set right [expr {$join_left - $wide_gap}]
      }
    }
    if {min($right, $centre + $width / 2) - max($left, $centre - $width / 2) < $via_reach} {
      error "the $net riser at x $centre um leaves no room for a via onto its strap"
    }
  }
  supply_wire $net TopMetal2 [expr {max($left, 0.0)}] $riser_bottom [expr {min($right, $die_width)}] $die_top
}
foreach strap $top_metal1_straps {
  lassign $strap net x width bottom top
  supply_wire $net TopMetal1 [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $top
}

# Cross each packet buffer bank's Metal4 supply pins with Metal5 stripes, VSS and VDD in turn. An end that would
# stop part way under a TopMetal1 strap stops at the strap's inner edge, where no via fits.
set stripe_width 2.0
set stripe_pitch 15.12
set stripe_offset 4.0
foreach bank [macro_instances RM_IHPSG13_2P_512x32*] {
  set box [$bank getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  foreach strap $top_metal1_straps {
    lassign $strap strap_net x width
    if {abs($x - $left) < $width / 2} {
      set left [expr {$x + $width / 2}]
    }
    if {abs($x - $right) < $width / 2} {
      set right [expr {$x - $width / 2}]
    }
  }
  set net VSS
  set top [expr {[$box yMax] / double($dbu)}]
  for {set y [expr {[$box yMin] / double($dbu) + $stripe_offset}]} {$y + $stripe_width <= $top} \
      {set y [expr {$y + $stripe_pitch / 2}]} {
    supply_wire $net Metal5 $left $y $right [expr {$y + $stripe_width}]
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
}

# Add the Metal1 rails and join every layer to the next where the wires above meet. The rail vias are kept to
# the width of a 3 um strap, so that they leave the signal layers room beside the wider straps.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

define_pdn_grid -existing -name drawn
add_pdn_connect -grid drawn -layers {Metal1 TopMetal1} -max_columns 7
add_pdn_connect -grid drawn -layers {Metal5 TopMetal1}
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name bank -cells {RM_IHPSG13_2P_512x32.*} -grid_over_boundary
add_pdn_connect -grid bank -layers {Metal4 Metal5}

define_pdn_grid -macro -name partition -cells {readout_group} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins -failed_via_report [file join $build_dir reports pdn_failed_vias.rpt]

# Make the pin columns' feet the block pins
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
  }
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  foreach pin $pins {
    lassign $pin pin_net x
    if {$pin_net ne $net} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 [expr {round(($x - $pin_width / 2) * $dbu)}] 0 \
      [expr {round(($x + $pin_width / 2) * $dbu)}] [expr {round($pin_height * $dbu)}]
    $bpin setPlacementStatus FIRM
    puts [format "supply pin %s at x %.2f um" $net $x]
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn

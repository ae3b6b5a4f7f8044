# Montilla-RDO top floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $build_dir synth.v]
link_design $design
read_constraints

# Find the four partitions and the four packet buffer banks, each in name order
set partitions [macro_instances readout_group]
set banks [macro_instances RM_IHPSG13_2P_512x32*]
if {[llength $partitions] != 4 || [llength $banks] != 4} {
  error "expected four partitions and four packet buffer banks, found [llength $partitions] and [llength $banks]"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Set the strip from the bottom up, in microns: a row for the pins, the packet buffer, a keep-out on the pins' side,
# a band of rows along the pins and a keep-out under the partitions. The outer banks stand on the bottom row with
# their pins up, and the inner banks at the top with their pins down, so each bank's band lies on the side of its
# pins (the arrangement below). A band holds the bank's DOUT registers and carries every wire to its pins, since the
# banks block Metal1 to Metal4. Detailed routing closed with bands of 7 and 8 rows, and left 7,400, 3,100 and 2,600
# violations with 4, 5 and 6 rows (Runs, Area recovery). The die's width follows from the partitions and the
# channels; since the strip's height is set by the band, the width sets the top's own area, and the partition's
# width is chosen so that this comes to the specification's 60% (Floorplan, Outline). The height that 60% would
# ask at this width is printed beside the strip. The die must stay within the specification's area.
set site_width 0.48
set row_height 3.78
set partition_gap 20.0
set stream_clearance 10.0
set pin_keepout 10.0
set edge_keepout 5.0
set pin_band_rows 7

set utilization 0.60
set cell_growth 1.48
lassign [cell_and_macro_area] cell_area macro_area
set bank_area [expr {4 * $bank_width * $bank_height}]
set die_width [expr {4 * $partition_width + 3 * $partition_gap}]
set channel_area [expr {3 * $partition_gap * $partition_height}]
set margin_y $row_height
set needed [expr {(($cell_area * $cell_growth + $bank_area) / $utilization - $channel_area) / $die_width}]
set pin_band_bottom [snap_up [expr {$margin_y + $bank_height + $pin_keepout}] $row_height]
set strip [snap_up [expr {$pin_band_bottom + $pin_band_rows * $row_height + $edge_keepout}] $row_height]

# Keep a band of two rows above the partitions for the region port buffers, and room above its top rail for the
# region ports and the vias that feed the rail
set band [expr {2 * $row_height}]
set margin_top 2.0
set die_area_limit 7070000.0
set widest [expr {$die_area_limit / $die_width - $partition_height - $band - $margin_top}]
if {$strip > $widest} {
  error [format "the strip of %.2f um leaves the die over the specification's area (at most %.2f um)" $strip $widest]
}

set die_height [expr {$partition_height + $strip + $band + $margin_top}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, strip %.2f um (area at %.0f%% %.2f), %d rows over the\
  banks' pins, band %.2f um, die %.2f x %.2f um" $cell_area $bank_area $strip [expr {100 * $utilization}] $needed \
  $pin_band_rows $band $die_width $die_height]

# Rows run from the bottom margin to the band, so that the channels between the partitions have rows too
set margin_x [expr {6 * $site_width}]
set core_width [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
set core_height [snap_down [expr {$die_height - $margin_y - $margin_top}] $row_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# Place the partitions in a row under the band, never mirrored, so that their region pins keep their order. The
# channels between them keep their rows for the supply straps, but no cells: the placer would otherwise string a
# group buffer up a 20 um channel.
set partition_y $strip
set index 0
foreach partition $partitions {
  set x [expr {$index * ($partition_width + $partition_gap)}]
  place_fixed $partition $x $partition_y R0
  if {$index > 0} {
    odb::dbBlockage_create [ord::get_db_block] [expr {round(($x - $partition_gap) * $dbu)}] \
      [expr {round($partition_y * $dbu)}] [expr {round($x * $dbu)}] [expr {round(($partition_y + $partition_height) * $dbu)}]
  }
  incr index
}

# Find where each group stream leaves its partition, from its first to its last pin
set stream_spans {}
foreach partition $partitions {
  set first [[$partition findITerm grp_valid] getBBox]
  set last [[$partition findITerm grp_credit] getBBox]
  lappend stream_spans [list [expr {[$first xMin] / double($dbu)}] [expr {[$last xMax] / double($dbu)}]]
}

# Find the span of every pin on each partition's bottom edge, from open_frame to scan_out
set pin_spans {}
foreach partition $partitions {
  set bottom [[$partition getBBox] yMin]
  set left ""
  set right ""
  foreach iterm [$partition getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] == $bottom} {
      set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
      set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    }
  }
  lappend pin_spans [list [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# Place the packet buffer's banks at the ends of the strip, two on each side of the outer partitions' bottom pins,
# which come down between them. The middle of the strip, between the inner banks, is left to the logic at the strip's
# full height, and the inner partitions' streams enter it directly. Each bank faces its pins away from the other
# bank's pins, so that no bank's wires run along another bank's pins:
# - the outer bank of each end stands on the bottom row, mirrored, with its pins up under its band of rows;
# - the inner bank stands at the top of the strip with its pins down, over a band of rows of its own at the bottom.
# The wires to the outer bank then cross over the inner bank on Metal5, level with the outer bank's band, and come
# down in the gap under the partition's pins, and the inner bank's wires reach its pins along the bottom rows. The
# outer bank needs only the stream clear above it, since its band lies between; the inner bank, directly under the
# partition, clears every pin of the partition's bottom edge.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set inner_y [expr {$strip - $edge_keepout - $bank_height}]
set clearance [expr {$stream_clearance + $edge_keepout}]
lassign $banks bank0 bank1 bank2 bank3
set places [list \
  $bank0 [snap_down [expr {[lindex $stream_spans 0 0] - $clearance - $bank_width}] $site_width] $margin_y MX \
  $bank1 [snap_up [expr {[lindex $pin_spans 0 1] + $clearance}] $site_width] $inner_y R0 \
  $bank2 [snap_down [expr {[lindex $pin_spans 3 0] - $clearance - $bank_width}] $site_width] $inner_y R0 \
  $bank3 [snap_up [expr {[lindex $stream_spans 3 1] + $clearance}] $site_width] $margin_y MX]
foreach {bank x y orient} $places {
  if {$x < $core_left || $x + $bank_width > $core_right} {
    error "bank [$bank getName] does not fit between the die's edge and the partition's pins"
  }
  place_fixed $bank $x $y $orient
}
puts [format "floorplan: banks at x %.2f, %.2f, %.2f and %.2f um; the inner banks at y %.2f um with their pins down" \
  [lindex $places 1] [lindex $places 5] [lindex $places 9] [lindex $places 13] $inner_y]

# Keep cells off the banks, wider on the pin side, and take the rows from under the partitions and banks
foreach bank $banks {
  if {[$bank getOrient] eq "MX"} {
    macro_keepout $bank $edge_keepout $edge_keepout $edge_keepout $pin_keepout
  } else {
    macro_keepout $bank $edge_keepout $pin_keepout $edge_keepout $edge_keepout
  }
}
set block [ord::get_db_block]
set band_y [expr {round(($die_height - $margin_top - $row_height) * $dbu)}]
set band_rows [lmap row [$block getRows] {expr {[lindex [$row getOrigin] 1] == $band_y ? $row : [continue]}}]
set band_site [[lindex $band_rows 0] getSite]
set band_orient [[lindex $band_rows 0] getOrient]
cut_rows -halo_width_x $edge_keepout -halo_width_y $edge_keepout

# Take the rows out of the margins between the outer banks and the die's edges, which keep no cells and no supply
# strap: they are channels for the wires that come round the banks' outer ends to their pins
set outer_left [[lindex $banks 0] getBBox]
set outer_right [[lindex $banks 3] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$outer_left yMax] + round($pin_keepout * $dbu) && ([$box xMax] <= [$outer_left xMin] || [$box xMin] >= [$outer_right xMax])} {
    odb::dbRow_destroy $row
  }
}

# Lay the band's upper row again over the whole width, since the cut takes every row between a partition and the
# die's edge. Its lower row stays cut, so that no rail of the top touches a partition.
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $band_y} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
odb::dbRow_create $block ROW_band $band_site [$core xMin] $band_y $band_orient HORIZONTAL \
  [expr {[$core dx] / [$band_site getWidth]}] [$band_site getWidth]

# Place each region port on the top edge straight above the partition pin that it drives or reads, with the same
# shape. The placement stage puts a buffer between them in the band.
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
  if {![string match region_* [$bterm getName]]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "region port [$bterm getName] reaches no partition pin directly"
  }
  set box [$target getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal4] [$box xMin] [expr {$die_top - [$box dy]}] [$box xMax] \
    $die_top
  $pin setPlacementStatus FIRM
}

# Place link and timing ports on the bottom edge under the frame builder and link encoders, between the pairs
set bottom_pitch 4.8
set centre [expr {$die_width / 2}]
set link_ports [concat [bus_ports link0_word] [bus_ports link0_busy] [bus_ports clk_core] [bus_ports rst_core_n] \
  [bus_ports timing_cmd] [bus_ports link1_busy] [bus_ports link1_word]]
set x_start [snap_down [expr {$centre - ([llength $link_ports] - 1) * $bottom_pitch / 2}] $site_width]
place_ports_in_row $link_ports bottom $x_start $bottom_pitch Metal4

# Place the register port, TAP and test ports on the bottom edge left of the link ports, also between the pairs,
# since the registers read and drive the frame builder, the packet buffer and the BIST engines there. At the
# left end of the edge, the registers' status and counter wires crowded the band over the first pair.
set control_ports [concat [bus_ports clk_reg] [bus_ports rst_reg_n] [bus_ports reg_req] [bus_ports reg_we] \
  [bus_ports reg_addr] [bus_ports reg_wdata] [bus_ports reg_ack] [bus_ports reg_rdata] \
  [bus_ports tck] [bus_ports trst_n] [bus_ports tms] [bus_ports tdi] [bus_ports tdo] \
  [bus_ports test_mode] [bus_ports scan_en] [bus_ports scan_in] [bus_ports scan_out]]
set control_start [snap_down [expr {$x_start - ([llength $control_ports] + 4) * $bottom_pitch}] $site_width]
place_ports_in_row $control_ports bottom $control_start $bottom_pitch Metal4

# Stop on a port that no rule above placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# Swap in scan flops before the grid is built
run_flow_hook scan_insert

# Insert the spare groups of the coverage rule (Montilla-RDO specification, section ECO provisions), fixed before
# any other cell is placed. The region band holds only the port buffers, and blockages keep the channels between
# the partitions empty.
insert_spare_groups 27 250.0 {ROW_band*}

save_stage floorplan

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

# Set the strip under the partitions from the bottom up, in microns: the packet buffer on the bottom row with its
# pins up, a keep-out on the pin side, a band of rows over the pins and the keep-out under the partitions. The band
# holds the DOUT registers and carries every wire to the banks' pins, since the banks block Metal1 to Metal4. At
# placement the global routes overflowed by 13,200 tracks with 4 rows in the band, 3,300 with 8, 430 with 12 and
# 37 with 14.
set site_width 0.48
set row_height 3.78
set partition_gap 20.0
set stream_clearance 10.0
set pin_keepout 10.0
set edge_keepout 5.0
set pin_band_rows 14

# The stack sets the strip. The area figure is printed beside it: 60% of the top's own cells and banks.
set utilization 0.60
set cell_growth 1.48
lassign [cell_and_macro_area] cell_area macro_area
set bank_area [expr {4 * $bank_width * $bank_height}]
set die_width [expr {4 * $partition_width + 3 * $partition_gap}]
set channel_area [expr {3 * $partition_gap * $partition_height}]
set margin_y $row_height
set pin_band_bottom [snap_up [expr {$margin_y + $bank_height + $pin_keepout}] $row_height]
set stack [snap_up [expr {$pin_band_bottom + $pin_band_rows * $row_height + $edge_keepout}] $row_height]
set needed [expr {(($cell_area * $cell_growth + $bank_area) / $utilization - $channel_area) / $die_width}]
set strip $stack

# Keep a band of two rows above the partitions for the region port buffers, and room above its top rail for the
# region ports and the vias that feed the rail
set band [expr {2 * $row_height}]
set margin_top 2.0
set die_height [expr {$partition_height + $strip + $band + $margin_top}]
puts [format "floorplan: cells %.0f um2, banks %.0f um2, strip %.2f um (area at %.0f%% %.2f), band %.2f um,\
  die %.2f x %.2f um" $cell_area $bank_area $strip [expr {100 * $utilization}] $needed $band $die_width $die_height]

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

# Place the packet buffer as two pairs on the bottom row, one between the first two group streams and one between
# the last two, mirrored so that their pins face up to the DOUT registers. Each pair spreads over the whole span
# between its streams, so that the wires to both banks come down between them as well as at the pair's ends.
foreach {first second} {0 1 2 3} {
  set left_x [snap_up [expr {[lindex $stream_spans $first 1] + $stream_clearance + $edge_keepout}] $site_width]
  set right_x [snap_down [expr {[lindex $stream_spans $second 0] - $stream_clearance - $edge_keepout - $bank_width}] \
    $site_width]
  place_fixed [lindex $banks $first] $left_x $margin_y MX
  place_fixed [lindex $banks $second] $right_x $margin_y MX

  # Keep the gap between the two banks free of cells, as a channel for the wires that come down to their pins
  odb::dbBlockage_create [ord::get_db_block] [expr {round(($left_x + $bank_width) * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round($right_x * $dbu)}] [expr {round(($margin_y + $bank_height) * $dbu)}]
  puts [format "floorplan: banks %d and %d at x %.2f and %.2f um, %.2f um apart" $first $second $left_x $right_x \
    [expr {$right_x - $left_x - $bank_width}]]
}

# Keep cells off the banks, wider on the pin side, and take the rows from under the partitions and banks
foreach bank $banks {
  macro_keepout $bank $edge_keepout $edge_keepout $edge_keepout $pin_keepout
}
set block [ord::get_db_block]
set band_y [expr {round(($die_height - $margin_top - $row_height) * $dbu)}]
set band_rows [lmap row [$block getRows] {expr {[lindex [$row getOrigin] 1] == $band_y ? $row : [continue]}}]
set band_site [[lindex $band_rows 0] getSite]
set band_orient [[lindex $band_rows 0] getOrient]
cut_rows -halo_width_x $edge_keepout -halo_width_y $edge_keepout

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

save_stage floorplan

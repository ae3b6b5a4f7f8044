# Readout group floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $build_dir synth.v]
link_design $design
read_constraints

# Find the four region FIFO SRAMs, in region order
set srams [macro_instances RM_IHPSG13_2P_256x32*]
if {[llength $srams] != 4} {
  error "expected four region FIFO SRAMs, found [llength $srams]"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Set the bands from the bottom up, in microns
set site_width 0.48
set row_height 3.78
set bottom_band [expr {8 * $row_height}]
set channel 120.0
set pin_keepout 10.0
set edge_keepout 5.0

# Set the passages round the upper SRAM pair: the gap between the two SRAMs and a margin at each side. The region
# units lie above the pair and their FIFOs' pins face the channel below it, so each region's words pass the pair's
# row. With the scan chains in bands along the rows (placement stage), 171 to 174 routed nets cross it (Runs,
# Outline width), about a third in each passage. Metal2 and Metal4 run upright at 0.48 um, 4.17 tracks a micron,
# and detailed routing closed release 1.1's gap at 79% of its tracks, so the wires need passages of at least
# 17.6 um. Above that the passages set the die's width, and with it the top's own utilization, since the strip's
# height is fixed: 22 um passages put the top's own area at about 60% with the top's routed content of
# 997,000 to 1,010,000 um2 (Floorplan, Outline). The passages hold no rows (below).
# The floorplan check counts these nets again on every routed layout, and fails where they fill more than
# routed_fill of the passages' upright tracks or outnumber crossing_nets by more than 10%.
set crossing_nets 174
set upright_tracks_per_um [expr {2 / 0.48}]
set routed_fill 0.79
set least_passage [expr {$crossing_nets / ($upright_tracks_per_um * $routed_fill) / 3.0}]
set passage 22.0
if {$passage < $least_passage} {
  error [format "passages of %.1f um are narrower than the %.1f um that the wires across the SRAM row need" \
    $passage $least_passage]
}
set sram_gap $passage
set side_margin $passage

# Size the core from the measured area. Scan, repair, the clock tree and hold buffers made the routed cells 1.254
# times the synthesized ones with the high mapping effort (Runs, Partition area; 1.23 at the RTL freeze, 1.244 in
# release 1.3.1). The core is sized to the nearest row for the specification's 62% of that routed content, and a
# row lower at a time while the die would be over the specification's area for a partition, as long as the content
# stays within half a point of 62%.
set utilization 0.62
set cell_growth 1.254
set die_area_limit 1340000.0
lassign [cell_and_macro_area] cell_area sram_area
set core_width [snap_up [expr {2 * $sram_width + $sram_gap + 2 * $side_margin}] $site_width]
set needed_height [expr {($cell_area * $cell_growth + $sram_area) / $utilization / $core_width}]
set stack_height [expr {$bottom_band + 2 * $sram_height + $channel + 2 * $edge_keepout + 2 * $pin_keepout}]
set core_height [expr {$row_height * round(max($needed_height, $stack_height + 20 * $row_height) / $row_height)}]
puts [format "floorplan: %d nets across the upper SRAM pair need passages of at least %.1f um (%.0f%% of their\
  tracks); gap and side margins %.1f um, %.0f%% of their tracks" $crossing_nets $least_passage [expr {100 * $routed_fill}] \
  $passage [expr {100 * $crossing_nets / (3 * $passage * $upright_tracks_per_um)}]]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um (%d rows) for %.1f%%" $cell_area \
  $sram_area $core_width $core_height [expr {round($core_height / $row_height)}] \
  [expr {100 * ($cell_area * $cell_growth + $sram_area) / ($core_width * $core_height)}]]

# Leave a row above and below the core and a few sites at its sides for the pins
set margin_x [expr {6 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set content [expr {$cell_area * $cell_growth + $sram_area}]
while {$die_width * ($core_height + 2 * $margin_y) > $die_area_limit
       && $content / ($core_width * ($core_height - $row_height)) <= $utilization + 0.005} {
  set core_height [expr {$core_height - $row_height}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_width * $die_height > $die_area_limit} {
  error [format "the die of %.2f x %.2f um is over the specification's %.0f um2" $die_width $die_height $die_area_limit]
}
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, %d rows for %.1f%%" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {round($core_height / $row_height)}] \
  [expr {100 * $content / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# Place the SRAM pairs: the lower pair mirrored so that its pins face up, the upper pair with its pins down,
# both into the middle channel. Regions 0 and 3 take the upper pair, 1 and 2 the lower one.
set left_x [snap_down [expr {$margin_x + $core_width / 2 - $sram_gap / 2 - $sram_width}] $site_width]
set right_x [snap_up [expr {$margin_x + $core_width / 2 + $sram_gap / 2}] $site_width]
set lower_y [snap_up [expr {$margin_y + $bottom_band + $edge_keepout}] $row_height]
set upper_y [snap_up [expr {$lower_y + $sram_height + $channel}] $row_height]
lassign $srams region0 region1 region2 region3
place_fixed $region0 $left_x $upper_y R0
place_fixed $region3 $right_x $upper_y R0
place_fixed $region1 $left_x $lower_y MX
place_fixed $region2 $right_x $lower_y MX

# Keep cells off the SRAM edges, wider on the pin side
foreach sram $srams {
  if {[$sram getOrient] eq "R0"} {
    macro_keepout $sram $edge_keepout $pin_keepout $edge_keepout $edge_keepout
  } else {
    macro_keepout $sram $edge_keepout $edge_keepout $edge_keepout $pin_keepout
  }
}
cut_rows -halo_width_x $edge_keepout -halo_width_y $edge_keepout

# Take the rows out of the passages beside the SRAM pairs, the gap and the side margins, which are left to the
# wires that cross the pairs' rows. Rows there would reach no supply strap and need strap pieces of their own.
set block [ord::get_db_block]
set passage_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    set halo [expr {round($edge_keepout * [$block getDbUnitsPerMicron])}]
    if {[$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
      odb::dbRow_destroy $row
      incr passage_rows
      break
    }
  }
}
puts "floorplan: $passage_rows rows taken out of the passages beside the SRAM pairs"

# Place the region pins on the top edge: region 0 at the left, each region over its own quarter,
# address bits 0 to 15, valid, frame end and ready
set quarter [expr {$core_width / 4}]
set region_pitch [snap_down [expr {$quarter / 19}] $site_width]
for {set region 0} {$region < 4} {incr region} {
  set ports [lrange [bus_ports region_addr] [expr {16 * $region}] [expr {16 * $region + 15}]]
  foreach bus {region_valid region_frame_end region_ready} {
    lappend ports [lindex [bus_ports $bus] $region]
  }
  set x_start [snap_down [expr {$margin_x + ($region + 0.5) * $quarter - 9 * $region_pitch}] $site_width]
  place_ports_in_row $ports top $x_start $region_pitch Metal4
}

# Place the group stream in the middle of the bottom edge, with the clock, reset and frame state to its
# left and BIST and scan to its right. At the top, a packet buffer bank stands between each outer partition's
# stream and the die's edge, so the stream must keep within the partition's half width less a bank (685.49 um)
# and its clearance (15 um). At a 1.44 um pitch (three Metal4 tracks) the stream spans 50.4 um.
set bottom_pitch 1.44
set stream [concat [bus_ports grp_valid] [bus_ports grp_word] [bus_ports grp_credit]]
set left [concat [bus_ports open_frame] [bus_ports throttle] [bus_ports region_enable] [bus_ports rst_n] [bus_ports clk_core]]
set right [concat [bus_ports bist_start] [bus_ports bist_done] [bus_ports bist_fail] \
  [bus_ports scan_en] [bus_ports test_mode] [bus_ports scan_in] [bus_ports scan_out]]
set bottom_ports [concat $left $stream $right]
set stream_start [expr {$margin_x + $core_width / 2 - ([llength $stream] - 1) * $bottom_pitch / 2}]
set x_start [snap_down [expr {$stream_start - [llength $left] * $bottom_pitch}] $site_width]
place_ports_in_row $bottom_ports bottom $x_start $bottom_pitch Metal4

# Stop on a port that no rule above placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# Swap in scan flops before the grid is built
run_flow_hook scan_insert

# Insert the spare groups of the coverage rule (Montilla-RDO specification, section ECO provisions), fixed before
# any other cell is placed
insert_spare_groups 20 250.0

save_stage floorplan

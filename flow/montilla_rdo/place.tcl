# Montilla-RDO top placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

# Take out the buffers that synthesis put in without knowing where their loads would stand, so that repair
# builds each buffer tree from the placement. The packet buffer BIST's check bit reached its 256 compare gates,
# spread over 4.5 mm, through a chain of twenty buffers and missed sign-off setup by 0.09 ns.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend synthesis_buffers [$inst getName]
  }
}
puts "synthesis buffers: [llength $synthesis_buffers] taken out"
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# Give a net that reaches many pins of every bank, the packet buffer BIST's write data (one bit on 256 data pins), a
# tree along the banks before placement: a buffer for every 16 pins in the band beside them, fed by one buffer for
# each bank at the end of its band that faces the middle of the strip. Tied pins get tie cells of their own later.
# Left to repair, the net became a chain of 35 buffers along the bands out to the first bank, with hold delay on its
# trunk, and missed sign-off setup by 0.033 ns.
proc tree_bank_fanout {banks pin_keepout group_size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap [expr {round($pin_keepout * $dbu)}]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set counts [dict create]
  foreach bank $banks {
    foreach iterm [$bank getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict incr counts [[$iterm getNet] getName]
      }
    }
  }
  set placed {}
  dict for {net_name count} $counts {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$count < [llength $banks] * $group_size || $driver eq "NULL"
        || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffers 0
    foreach bank $banks {
      set box [$bank getBBox]
      # The band's second row, since the first holds the DOUT registers at their pins
      set y [expr {[$bank getOrient] in {R0 MY} ? [$box yMin] - $gap - 2 * $row_height : [$box yMax] + $gap + $row_height}]
      set loads {}
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm getInst] eq $bank} {
          lappend loads [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm]
        }
      }
      set loads [lsort -integer -index 0 $loads]
      set group_inputs {}
      for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set buffer [insert_buffer -load_pins [lmap load $group {sta::db_to_sta_pin [lindex $load 1]}] \
          -buffer_cell sg13g2_buf_4 -buffer_name bank_fanout -net_name bank_fanout \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        lappend group_inputs [get_pins [get_full_name $buffer]/A]
        lappend placed [get_full_name $buffer]
        incr buffers
      }
      set x [expr {abs([$box xMin] - $middle) < abs([$box xMax] - $middle) ? [$box xMin] : [$box xMax]}]
      set buffer [insert_buffer -load_pins $group_inputs -buffer_cell sg13g2_buf_8 -buffer_name bank_feed \
        -net_name bank_feed -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      lappend placed [get_full_name $buffer]
      incr buffers
    }
    puts "bank fanout tree: $net_name, $count bank pins, $buffers buffers"
  }
  # Hold the tree where it was laid through global placement, and keep repair from taking it apart
  set places {}
  foreach name $placed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend places $inst $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
  }
  return $places
}
set pin_keepout 10.0
set bank_tree [tree_bank_fanout [macro_instances RM_IHPSG13_2P_512x32*] $pin_keepout 16]

# Hold the core reset's test bypass and the registers behind it at the bottom of the strip's middle, midway
# between the outer partitions, whose reset pins must be reached within half a period
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {(([$core xMin] + [$core xMax]) / 2) / 480 * 480 + [$core xMin] % 480}]
set y [expr {[$core yMin] + 2 * 3780}]
set reset_driver [[[$block findITerm u_group0/rst_n] getNet] getFirstOutput]
set held [list [$reset_driver getInst]]
foreach iterm [[$reset_driver getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
    set source [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$source getMaster] isSequential]} {
      lappend held $source
    }
  }
}
foreach inst $held {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  puts "held [$inst getName] at the bottom of the strip's middle"
}

# Buffer each region port in the band's upper row, straight under the port, and keep the buffers and their nets as
# placed. The partition repairs hold at its region pins against the matrix by itself, so the top adds no hold cells
# on these nets.
set site [expr {round(0.48 * $dbu)}]
set band_row ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$core yMax] - [[$row getSite] getHeight]} {
    set band_row $row
  }
}
if {$band_row eq ""} {
  error "no row in the band above the partitions"
}
set band_y [lindex [$band_row getOrigin] 1]
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_2] getWidth]
set region_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match region_* [$bterm getName]]} {
    continue
  }
  set port [[lindex [$bterm getBPins] 0] getBBox]
  set buffer_x [expr {(([$port xMin] + [$port xMax] - $buffer_width) / 2 - [$core xMin]) / $site * $site \
    + [$core xMin]}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 -buffer_name region_port \
    -net_name region_port -location [list [expr {$buffer_x / double($dbu)}] [expr {$band_y / double($dbu)}]]]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  $buffer_inst setOrient [$band_row getOrient]
  $buffer_inst setLocation $buffer_x $band_y
  $buffer_inst setPlacementStatus FIRM
  set_dont_touch $buffer
  foreach iterm [$buffer_inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
  incr region_buffers
}
puts "region ports: $region_buffers buffers in the band"

# Spread the cells for wire length alone. Timing-driven placement rebuffers the tied scan outputs, which
# the stitching then no longer finds, so the netlist stays as synthesized until the chains are in.
set density 0.70
global_placement -density $density

# Fix the metal revision pairs beside the register file
place_revision_ties u_top_control.u_registers.*

# Gather the frame builder's four group buffers beside its own logic in the middle of the strip. The grant
# decision runs from every buffer's head to every buffer's pop, so the heads belong together, and the stream
# pipelines, not the heads, then cover the millimetres from the partitions. Left to itself the placer put each
# buffer where its stream enters the strip, 2.2 mm from the decision logic (sign-off setup -0.294 ns on the
# group-0 head). Each buffer's cells are laid out at half density in a block of rows, held there through timed
# placement, which would drift them back, and then freed for legalizing.
proc gather_group_buffers {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set builder_x 0.0
  set builder_y 0.0
  set builder_cells 0
  set groups {{} {} {} {}}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_frame_builder\.g_group\\?\[(\d)\\?\]\.u_buffer\.} $name -> group]} {
      lset groups $group [concat [lindex $groups $group] [list $inst]]
    } elseif {[string match u_frame_builder.* $name]} {
      lassign [$inst getLocation] x y
      set builder_x [expr {$builder_x + $x}]
      set builder_y [expr {$builder_y + $y}]
      incr builder_cells
    }
  }
  set centre_x [expr {$builder_x / $builder_cells}]
  set centre_y [expr {$builder_y / $builder_cells}]
  set block_width [expr {round(200.0 * [$block getDbUnitsPerMicron])}]
  set places {}
  for {set group 0} {$group < 4} {incr group} {
    set left [expr {round($centre_x + ($group - 2) * 1.1 * $block_width)}]
    set x $left
    set y [expr {round($centre_y) - 16 * $row_height}]
    foreach inst [lindex $groups $group] {
      lappend places $inst $x $y
      set x [expr {$x + 2 * [[$inst getMaster] getWidth]}]
      if {$x > $left + $block_width} {
        set x $left
        set y [expr {$y + $row_height}]
      }
    }
    puts "group buffer $group: [llength [lindex $groups $group]] cells gathered at x [expr {$left / 1000.0}] um"
  }
  return $places
}

proc lay_cells {places status} {
  foreach {inst x y} $places {
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

set group_places [gather_group_buffers]
lay_cells $group_places FIRM

# Stitch the scan chains by location, then place again with timing in view from where the cells stand
run_flow_hook scan_stitch

# Give the partitions' reset pins a branch of their own off the top's reset net, so that repair buffers the
# millimetres to them for their half-period bound without the top's thousand reset loads on the way. Timed
# placement would take the buffer out again unless it is kept.
set reset_pins [lmap partition [macro_instances readout_group] {get_pins [$partition getName]/rst_n}]
set reset_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $reset_pins -buffer_name partition_reset \
  -net_name partition_reset -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
set_dont_touch $reset_buffer

global_placement -incremental -timing_driven -density $density
lay_cells $group_places PLACED
lay_cells $bank_tree PLACED

# Put each SRAM output register at its pin, since clock to DOUT leaves no time for wire, just outside the
# floorplan's keep-out on the pin side
# Follow up to 40 buffers: timed placement had strung chains of up to 6 inverter pairs from three of the first
# bank's outputs to registers that it had put 1.5 mm away, by the read multiplexer
pull_registers_to_macro_pins [macro_instances RM_IHPSG13_*] $pin_keepout 40

# Repair slew, load and fanout, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
clear_macro_bands [lmap bank [macro_instances RM_IHPSG13_2P_512x32*] {expr {[$bank getOrient] eq "R0" ? $bank : [continue]}}]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place placed.def

# Route globally for the congestion map alone, after the database is written
global_route -verbose -allow_congestion -congestion_report_file [file join $build_dir reports place_congestion.rpt]

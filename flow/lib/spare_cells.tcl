# Spare cell groups and metal revision ties

# Cells of one group, lower row then upper row, left to right. Each tie drives the inputs of the cells after it
# in its row up to the next tie, at most 8 loads.
set ::spare_rows {
  {sg13g2_tielo sg13g2_dfrbpq_1 sg13g2_dfrbpq_1}
  {sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
   sg13g2_tielo sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xnor2_1
   sg13g2_tielo sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_antennanp}
}
set ::spare_tie_loads 8

# Bands of rows: rectangles of rows of one extent, one above the other. Rows whose name matches an excluded
# pattern, or that a placement blockage covers, hold no registers and are left out.
proc spare_bands {exclude_rows} {
  set block [ord::get_db_block]
  set extents [dict create]
  foreach row [$block getRows] {
    set excluded 0
    foreach pattern $exclude_rows {
      if {[string match $pattern [$row getName]]} {
        set excluded 1
      }
    }
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
      set blocked [[$blockage getBBox] getBox]
      if {[$box xMin] < [$blocked xMax] && [$box xMax] > [$blocked xMin]
          && [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $row]
    }
  }

  set bands {}
  dict for {extent rows} $extents {
    lassign $extent x_min x_max
    set rows [lsort -integer -index 0 $rows]
    set band_rows {}
    foreach entry $rows {
      lassign $entry y_min y_max row
      if {[llength $band_rows] && $y_min != $band_top} {
        lappend bands [list $x_min $band_bottom $x_max $band_top $band_rows]
        set band_rows {}
      }
      if {![llength $band_rows]} {
        set band_bottom $y_min
      }
      lappend band_rows $row
      set band_top $y_max
    }
    lappend bands [list $x_min $band_bottom $x_max $band_top $band_rows]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $bands]]
}

# Least grid of a band for which half the pitch in x plus half the pitch in y is within the reach
proc spare_grid {width height reach} {
  set best {}
  for {set ny 1} {$ny <= 20} {incr ny} {
    set left [expr {$reach - $height / $ny / 2.0}]
    if {$left <= 0} {
      continue
    }
    set nx [expr {max(1, int(ceil($width / 2.0 / $left - 1e-9)))}]
    if {![llength $best] || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  return $best
}

# Boxes of the standard cells already fixed, in DBU
proc spare_fixed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a row is free between x_min and x_max (DBU) of the given boxes
proc spare_run_free {row x_min x_max boxes} {
  set box [$row getBBox]
  if {$x_min < [$box xMin] || $x_max > [$box xMax]} {
    return 0
  }
  set y_min [$box yMin]
  set y_max [$box yMax]
  foreach cell $boxes {
    lassign $cell cell_x_min cell_y_min cell_x_max cell_y_max
    if {$cell_x_min < $x_max && $cell_x_max > $x_min && $cell_y_min < $y_max && $cell_y_max > $y_min} {
      return 0
    }
  }
  return 1
}

# Width of a row of cells in DBU
proc spare_row_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# Place the cells of one row from x, fixed, in the row's orientation
proc spare_lay_row {prefix row x masters counts_name} {
  upvar $counts_name counts
  set block [ord::get_db_block]
  set placed {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set kind [string map {sg13g2_ ""} $name]
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr x [$master getWidth]
  }
  return $placed
}

# Tie every input of a row's cells to the tie before it in the row
proc spare_tie_row {prefix cells} {
  set block [ord::get_db_block]
  set net NULL
  set loads 0
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block "[$inst getName]_low"]
      [$inst findITerm L_LO] connect $net
      set loads 0
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      # Leave the diode's pin open for the change that needs it
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {$net eq "NULL" || $loads == $::spare_tie_loads} {
        error "spare group $prefix: [$inst getName] has no tie with a free load"
      }
      $iterm connect $net
      incr loads
    }
  }
}

# Insert the spare groups of the coverage rule: a grid in each band, every row position within reach (um, x plus
# y) of a group's centre. Stops when the count differs from the plan's.
proc insert_spare_groups {planned reach {exclude_rows {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lower [lindex $::spare_rows 0]
  set upper [lindex $::spare_rows 1]
  set length [expr {max([spare_row_width $lower], [spare_row_width $upper])}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set group 0
  set boxes [spare_fixed_boxes]
  foreach band [spare_bands $exclude_rows] {
    lassign $band x_min y_min x_max y_max rows
    set width [expr {($x_max - $x_min) / double($dbu)}]
    set height [expr {($y_max - $y_min) / double($dbu)}]

    # Leave out bands too small for a group: the rows in the channels between the partitions, under blockages
    # but for a row at their ends, which hold no registers
    if {[llength $rows] < 2 || $x_max - $x_min < $length} {
      puts [format "spare band %.2f %.2f to %.2f %.2f um, %d rows: %.0f x %.0f um, too small for a group, left out" \
        [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
        [expr {$y_max / double($dbu)}] [llength $rows] $width $height]
      continue
    }
    lassign [spare_grid $width $height $reach] nx ny
    puts [format "spare band %.2f %.2f to %.2f %.2f um, %d rows: %.0f x %.0f um, %d x %d groups" \
      [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
      [expr {$y_max / double($dbu)}] [llength $rows] $width $height $nx $ny]
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set centre_x [expr {$x_min + ($i + 0.5) * ($x_max - $x_min) / $nx}]
        set centre_y [expr {$y_min + ($j + 0.5) * ($y_max - $y_min) / $ny}]

        # Nearest pair of rows, then the nearest free run in both, stepping out a site at a time
        set pairs {}
        for {set r 0} {$r + 1 < [llength $rows]} {incr r} {
          set bottom [lindex $rows $r]
          set top [lindex $rows [expr {$r + 1}]]
          set middle [[$bottom getBBox] yMax]
          lappend pairs [list [expr {abs($middle - $centre_y)}] $bottom $top]
        }
        if {![llength $pairs]} {
          error "spare band at y [expr {$y_min / double($dbu)}] um has fewer than two rows"
        }
        set start [expr {$x_min + round(($centre_x - $length / 2.0 - $x_min) / $site) * $site}]
        set found {}
        foreach pair [lsort -real -index 0 $pairs] {
          lassign $pair distance bottom top
          for {set step 0} {$step < 2000 && ![llength $found]} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
              if {[spare_run_free $bottom $x [expr {$x + $length}] $boxes]
                  && [spare_run_free $top $x [expr {$x + $length}] $boxes]} {
                set found [list $bottom $top $x]
                break
              }
            }
          }
          if {[llength $found]} {
            break
          }
        }
        if {![llength $found]} {
          error "spare group $group: no free place near [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] um"
        }
        lassign $found bottom top x
        set prefix [format "spare_g%02d" $group]
        set counts [dict create]
        set lower_cells [spare_lay_row $prefix $bottom $x $lower counts]
        set upper_cells [spare_lay_row $prefix $top $x $upper counts]
        spare_tie_row $prefix $lower_cells
        spare_tie_row $prefix $upper_cells
        lappend boxes [list $x [[$bottom getBBox] yMin] [expr {$x + $length}] [[$top getBBox] yMax]]
        puts [format "spare group %s at %.2f %.2f um, %.0f um from the grid point" $prefix [expr {$x / double($dbu)}] \
          [expr {[[$bottom getBBox] yMin] / double($dbu)}] \
          [expr {(abs($x + $length / 2.0 - $centre_x) + abs([[$bottom getBBox] yMax] - $centre_y)) / $dbu}]]
        incr group
      }
    }
  }
  if {$group != $planned} {
    error "the coverage rule gives $group spare groups, the plan $planned"
  }
  odb::dbIntProperty_create $block spare_groups $group
  keep_spare_cells
  puts "spare groups: $group, [llength [spare_cells]] cells"
}

# Spare cells, revision ties and their nets
proc spare_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc revision_ties {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_metal_revision\\?\[\d+\\?\]\.u_bit\.u_(high|low)$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Keep spare cells, revision ties and the nets on their outputs from every repair, resizing and removal. The
# registers stay free, since the tree builder stops on a kept register; their tied clocks keep them out of the tree.
proc keep_spare_cells {} {
  set kept 0
  foreach inst [concat [spare_cells] [revision_ties]] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr kept
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  return $kept
}

# Count the spare groups and revision pairs against what the floorplan planned, and stop on a difference
proc check_spare_cells {stage} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property eq "NULL"} {
    return
  }
  set planned [$property getValue]
  set per_group [llength [concat {*}$::spare_rows]]
  set cells [spare_cells]
  set groups [dict create]
  set tied 0
  foreach inst $cells {
    dict incr groups [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_g*_low [[$iterm getNet] getName]]} {
        incr tied
      }
    }
  }
  set complete 0
  dict for {group count} $groups {
    if {$count == $per_group} {
      incr complete
    }
  }
  if {$complete != $planned || [llength $cells] != $planned * $per_group} {
    error "$stage: $complete whole spare groups and [llength $cells] spare cells, planned $planned groups of $per_group"
  }

  # Each revision bit's net on exactly one tie of its pair
  set ties [revision_ties]
  set driven 0
  foreach inst $ties {
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [$net getITermCount] > 1} {
      incr driven
    }
  }
  if {[llength $ties] % 2 != 0 || $driven != [llength $ties] / 2} {
    error "$stage: [llength $ties] revision tie cells, [expr {$driven}] of them driving their bit"
  }
  puts "$stage: $complete spare groups, [llength $cells] cells, $tied tied inputs; [expr {[llength $ties] / 2}] revision pairs"
}

# Place the revision pairs in one row at the centre of a module's cells, bit 0 at the left, with the status FIRM
proc place_revision_ties {pattern} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr cells
    }
  }
  if {!$cells} {
    error "no cell matches $pattern"
  }
  set ties {}
  foreach inst [revision_ties] {
    regexp {g_metal_revision\\?\[(\d+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit kind
    lappend ties [list $bit [expr {$kind eq "high" ? 0 : 1}] $inst]
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  if {![llength $ties]} {
    error "no revision ties in the netlist"
  }
  set width 0
  foreach tie $ties {
    incr width [[[lindex $tie 2] getMaster] getWidth]
  }
  set centre_x [expr {$sum_x / $cells}]
  set centre_y [expr {$sum_y / $cells}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes [spare_fixed_boxes]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [expr {abs([[$row getBBox] yMin] - $centre_y)}] $row]
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set start [expr {[$box xMin] + round(($centre_x - $width / 2.0 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 500} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {[spare_run_free $row $x [expr {$x + $width}] $boxes]} {
          foreach tie $ties {
            set inst [lindex $tie 2]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
          }
          puts [format "revision ties: %d cells at %.2f %.2f um, beside %d cells of %s" [llength $ties] \
            [expr {($x - $width) / 1000.0}] [expr {[$box yMin] / 1000.0}] $cells $pattern]
          keep_spare_cells
          return
        }
      }
    }
  }
  error "no free run of [expr {$width / 1000.0}] um for the revision ties"
}

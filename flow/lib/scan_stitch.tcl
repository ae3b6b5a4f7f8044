# Scan chain stitching, after the first global placement

source [file join [file dirname [info script]] scan_clocks.tcl]

namespace eval scan {

  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable fanout 8

  # Net that a scan input reaches through port buffers, if nothing else reads it yet
  proc free_input {net} {
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        return $net
      }
      if {[llength $loads] > 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return ""
      }
      set net [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return ""
  }

  # Pin that a scan output takes its tied value on, through port buffers: {pin tie_cell}, or {} if logic drives it
  proc tied_output {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list $pin ""]
      }
      set inst [$driver getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_tie* { return [list $pin $inst] }
        sg13g2_buf_* { set pin [$inst findITerm A] }
        default { return {} }
      }
      set net [$pin getNet]
    }
    return [list $pin ""]
  }

  # Whether a flop's reset pin is driven by logic rather than held by a tie cell
  proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return 0
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    return 1
  }

  # Move the flop with a reset that lies nearest the chain's end to its end, so the scan output is known after a
  # reset in every mode, and not only once the chain has been shifted
  proc reset_tail {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {[has_reset [lindex $order $index]]} {
        set tail [lindex $order $index]
        return [concat [lreplace $order $index $index] [list $tail]]
      }
    }
    return $order
  }

  # Order instances along a snake over their bounding box, with bands along its longer side, or along the rows
  proc snake {insts} {
    if {[llength $insts] < 3} {
      return $insts
    }
    set points {}
    foreach inst $insts {
      lappend points [concat [centre $inst] [list $inst]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    # A level may ask for bands along the rows (::scan_band_rows), so that a chain crosses a row of macros once
    # and not once a band
    if {$width >= $height || ([info exists ::scan_band_rows] && $::scan_band_rows)} {
      set along 0
      set long $width
      set short $height
      set low [tcl::mathfunc::min {*}$ys]
    } else {
      set along 1
      set long $height
      set short $width
      set low [tcl::mathfunc::min {*}$xs]
    }
    set bands [expr {max(1, round(sqrt([llength $insts] * double($short) / $long)))}]
    set keyed {}
    foreach point $points {
      set position [lindex $point $along]
      set band [expr {min($bands - 1, int(([lindex $point [expr {1 - $along}]] - $low) * $bands / double($short)))}]
      lappend keyed [list $band [expr {$band % 2 ? -$position : $position}] [lindex $point 2]]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
  }

  # Distance between two points, in database units
  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # Find the chain ports: scan inputs that read nothing yet, with the tied output of the same bit
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set in_net [free_input [$bterm getNet]]
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]
    if {$in_net eq "" || $out_bterm eq "NULL"} {
      continue
    }
    set tied [tied_output $out_bterm]
    if {![llength $tied]} {
      continue
    }
    set place [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" ? [$bterm getFirstPinLocation] : ""}]
    lappend ports [list $bit $in_net {*}$tied $place]
  }
  if {![llength $ports]} {
    error "scan: no free scan_in and scan_out pair"
  }
  set chains [llength $ports]

  # Gather the scan flops by clock and edge; the largest domain takes every chain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set domain [clock_of [$inst findITerm CLK]]
      if {$domain eq ""} {
        error "scan: no clock port found for [$inst getName]"
      }
      dict lappend domains $domain $inst
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {domain insts} $domains {list $domain [llength $insts]}]]
  set main [lindex $ranked 0 0]
  set others [lmap item [lrange $ranked 1 end] {lindex $item 0}]
  set main_flops [dict get $domains $main]
  set other_count [expr {[tcl::mathop::+ 0 {*}[lmap domain $others {llength [dict get $domains $domain]}]]}]

  # Cut the main domain into stripes across the die's longer side
  set die [$block getDieArea]
  set along [expr {[$die dx] >= [$die dy] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index 0 [lmap inst $main_flops {list [lindex [centre $inst] $along] $inst}]] {lindex $item 1}]

  # Let the stripe nearest the other domains carry them, with fewer flops of its own
  set host -1
  if {[llength $others]} {
    set sum 0
    foreach domain $others {
      foreach inst [dict get $domains $domain] {
        incr sum [lindex [centre $inst] $along]
      }
    }
    set centre_along [expr {$sum / $other_count}]
    set below [llength [lmap inst $sorted {if {[lindex [centre $inst] $along] < $centre_along} {set inst} else continue}]]
    set host [expr {min($chains - 1, $below * $chains / max(1, [llength $sorted]))}]
  }
  set total [expr {[llength $main_flops] + $other_count}]
  set sizes {}
  set left [llength $main_flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {($total + $chains - 1 - $chain) / $chains}]
    if {$chain == $host} {
      set share [expr {max(0, $share - $other_count)}]
    }
    lappend sizes [expr {min($share, $left)}]
    incr left -[lindex $sizes end]
  }
  lset sizes end [expr {[lindex $sizes end] + $left}]

  # Give the stripes to the ports in the same order along the die, where the pins are placed
  if {[llength [lsearch -all -exact -index 4 $ports ""]]} {
    set ports [lsort -integer -index 0 $ports]
  } else {
    set ports [lsort -integer -index 0 [lmap port $ports {list [lindex $port 4 $along] {*}$port}]]
    set ports [lmap port $ports {lrange $port 1 end}]
  }

  # Order each stripe as a snake that starts at its scan input's pin
  set sequences {}
  set start 0
  foreach size $sizes port $ports {
    set order [snake [lrange $sorted $start [expr {$start + $size - 1}]]]
    incr start $size
    set place [lindex $port 4]
    if {$place ne "" && [llength $order] > 1
        && [distance $place [centre [lindex $order end]]] < [distance $place [centre [lindex $order 0]]]} {
      set order [lreverse $order]
    }
    lappend sequences $order
  }

  # Splice the other domains into the host stripe at the flop nearest to them
  if {$host >= 0} {
    set order [lindex $sequences $host]
    set cut 0
    if {[llength $order]} {
      set best ""
      set index 0
      foreach inst $order {
        set gap [expr {abs([lindex [centre $inst] $along] - $centre_along)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set cut $index
        }
        incr index
      }
    }
    set cut [expr {max(0, min($cut, [llength $order] - 2))}]
    set middle {}
    foreach domain $others {
      lappend middle {*}[snake [dict get $domains $domain]]
    }
    lset sequences $host [concat [lrange $order 0 $cut] $middle [lrange $order [expr {$cut + 1}] end]]
  }

  # Stitch each chain, with a lockup latch wherever the clock changes
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set latches 0
  set enables {}
  foreach order $sequences port $ports {
    lassign $port bit net out_pin tie_cell
    set order [reset_tail $order]
    set previous ""
    foreach inst $order {
      set clock_pin [$inst findITerm CLK]
      if {$previous ne "" && [clock_of $clock_pin] ne [clock_of [$previous findITerm CLK]]} {
        # Hold the data for half a cycle of the launching clock, so the next domain's skew can't race it
        set name "scan_lockup_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[$previous getLocation]
          $cell setPlacementStatus PLACED
        }
        incr latches
      }
      [$inst findITerm SCD] connect $net
      set q_pin [$inst findITerm Q]
      set net [$q_pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q_pin connect $net
      }
      lappend enables [$inst findITerm SCE]
      set previous $inst
    }

    # Drive the scan output from the chain's last flop, and drop the tie cell that held it
    $out_pin disconnect
    $out_pin connect $net
    if {$tie_cell ne ""} {
      set tie_net [[$tie_cell getFirstOutput] getNet]
      if {$tie_net eq "NULL" || [$tie_net getITermCount] + [llength [$tie_net getBTerms]] <= 1} {
        odb::dbInst_destroy $tie_cell
        if {$tie_net ne "NULL"} {
          odb::dbNet_destroy $tie_net
        }
      }
    }
    puts "scan: chain scan_in\[$bit\] to scan_out\[$bit\], [llength $order] flops"
  }
  puts "scan: [llength $sequences] chains, $latches lockup latches, domains [lmap item $ranked {join $item :}]"

  # Build the scan enable's buffer tree bottom up, in chain order, so each buffer serves neighbours. The clock
  # gates' test enables and any other loads of the scan enable join the tree after the chains, in row order.
  set root [[lindex $enables 0] getNet]
  set chained [dict create]
  foreach sink $enables {
    dict set chained $sink 1
  }
  set others {}
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![dict exists $chained $iterm]} {
      lassign [centre [$iterm getInst]] x y
      lappend others [list $iterm $y $x]
    }
  }
  foreach item [lsort -real -index 1 [lsort -real -index 2 $others]] {
    lappend enables [lindex $item 0]
  }
  set level 0
  set buffers 0
  while {[llength $enables] > $fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    for {set first 0} {$first < [llength $enables]} {incr first $fanout} {
      set name "scan_en_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set out_net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $out_net
      set xs {}
      set ys {}
      foreach sink [lrange $enables $first [expr {$first + $fanout - 1}]] {
        $sink disconnect
        $sink connect $out_net
        lassign [centre [$sink getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set enables $next
  }
  foreach sink $enables {
    if {[$sink getNet] eq "NULL"} {
      $sink connect $root
    }
  }
  puts "scan: scan enable tree of $buffers buffers in $level levels"
}

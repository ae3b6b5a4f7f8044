# Clock taps for the SRAM banks

# Called in a layout session with the level's settings and CORNERS "slow fast", on a routed stage (TAPS_STAGE) with
# its extraction. For each macro, walks its clock pins' net up the tree to the root and prints, at each level, the
# net's driver, its latest arrival at the slow corner, its distance from the macro's clock pins and the lead that
# the macro would have over its output registers if its pins were driven straight from that net.
source [file join $::env(FLOW_LIB) flow.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]

set taps_stage $::env(TAPS_STAGE)
set ::sdc_mode func
read_views
load_clocked_stage $taps_stage
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled [file join $::build_dir taps_${taps_stage}_$corner.spef]
  exec python3 [file join [file dirname $::env(FLOW_LIB)] .. scripts scale_spef.py] \
    --spef [file join $::build_dir $taps_stage.spef] --scale $factor --out $scaled
  read_spef -corner $corner $scaled
}

# Centre of an instance's pins on a net, in um
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

foreach macro [macro_instances RM_IHPSG13_*] {
  lassign [macro_clock_arrivals $macro capture] macro_times register_times
  set registers_earliest [tcl::mathfunc::min {*}$register_times]
  set pins [clock_iterms $macro]
  set nets [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  puts [format "taps: %s, %d clock pins on %d nets, registers' earliest capture arrival %.3f ns, pins at %.3f ns" \
    [$macro getName] [llength $pins] [llength $nets] $registers_earliest [tcl::mathfunc::max {*}$macro_times]]

  # Climb from the first clock pin's net to the root, one driver at a time
  set macro_box [$macro getBBox]
  set pin_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2000.0}]
  set pin_y [expr {[$macro_box yMin] / 1000.0}]
  set net [[lindex $pins 0] getNet]
  set edge rise
  for {set level 0} {$level < 30 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts [format "taps:   level %2d net %s driven by a port" $level [$net getName]]
      break
    }
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    # Time the edge that becomes the macro's rising clock edge below this net
    set arrival [get_property $pin arrival_max_$edge]
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lassign [iterm_point $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    puts [format "taps:   level %2d net %-28s driver %-28s %-16s %s arrival %.3f ns, %6.0f um away, lead %.3f ns" \
      $level [$net getName] [$inst getName] [[$inst getMaster] getName] $edge $arrival $distance \
      [expr {$registers_earliest - $arrival}]]

    # The driver's input net is the next level up
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
}

# Metal-only ECO of a routed level

source [file join [file dirname $::env(FLOW_LIB)] $::env(LEVEL) setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]

# Open the base release's final database, timed as from the clock tree on
set ::clock_tree_built 1
read_db $::env(ECO_BASE_ODB)
read_constraints
set_signal_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Stop where any cell was added, removed, moved, turned or given another master since the snapshot
proc check_cells_kept {before step} {
  set after [cell_snapshot]
  set changed {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changed "$name [dict get $after $name], was $state"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    }
  }
  if {[llength $changed]} {
    puts "metal eco: [llength $changed] cells changed $step:"
    foreach line [lrange $changed 0 19] {
      puts "  $line"
    }
    error "metal eco: cells changed $step, so the base layers would change"
  }
  puts "metal eco: all [dict size $before] cells kept $step"
}

set before [cell_snapshot]
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain_name [$net getName]] $net
}

# Connect each changed pin to its new net. A netlist update by function would rebuild logic, tie cells
# included, so the pins are moved one by one.
global_route -start_incremental
set touched [dict create]
set created 0
set moved 0
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  lassign [split [string trim $line]] inst_name pin_name net_name
  if {![dict exists $insts $inst_name]} {
    error "metal eco: no instance $inst_name in the base database"
  }
  set inst [dict get $insts $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin_name"
  }

  # Spare cells and revision ties are kept from the flow's repairs; the change itself may rewire them
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$net_name ne "-"} {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
      incr created
    }
    set net [dict get $nets $net_name]
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch $kept
  incr moved
}
close $changes
puts "metal eco: $moved pins moved, $created nets created, [dict size $touched] nets touched"
check_cells_kept $before "by the netlist change"

# Take the wires off every touched net, so that the router lays them again from the incremental global routes
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "metal eco: $unrouted touched nets unrouted"
global_route -end_incremental

# Route the touched nets in detail, on the signal layers of the flow, and stop on a violation left
proc route_touched_nets {report} {
  set route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
  file delete $report
  detailed_route -output_drc $report -verbose 1 {*}$route_args
  if {[file exists $report] && [file size $report] > 0} {
    error "metal eco: detailed routing left violations, see $report"
  }
}
route_touched_nets [file join $reports metal_eco_drc.rpt]

# Check the antenna rules. Violations are mended by a change of layer alone, and a placed spare diode is
# connected only through the ECO netlist, so that no cell comes in.
set violations [check_antennas -report_file [file join $reports metal_eco_antennas.rpt]]
if {$violations} {
  puts "metal eco: $violations antenna violations, bridged to an upper layer"
  repair_antennas -jumper_only
  route_touched_nets [file join $reports metal_eco_drc_antennas.rpt]
  set violations [check_antennas -report_file [file join $reports metal_eco_antennas.rpt]]
}
if {$violations} {
  error "metal eco: $violations antenna violations left; connect a spare diode of the group in the ECO netlist"
}
puts "metal eco: no antenna violation"

# Every touched net with two pins or more must carry wire again
set open {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "metal eco: [llength $open] touched nets left without wire: [lrange $open 0 9]"
}
check_cells_kept $before "by routing"

save_stage final
write_verilog [file join $build_dir final.v]

# Time the changed layout on extracted wires
extract_routed_parasitics final
report_stage final
report_fast_hold final

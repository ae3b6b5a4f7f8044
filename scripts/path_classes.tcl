# Endpoints under a setup margin

# Called in a layout session with the level's settings (LEVEL, BUILD_DIR, SDC_FILES, LIBS_*, CORNERS "slow fast")
# and PATHS_STAGE, PATHS_MODE, PATHS_SLACK_MAX (ns), PATHS_OUT; flat across the partitions with PATHS_FLAT_INSTANCES,
# PATHS_FLAT_NETLISTS, PATHS_FLAT_LIBS_slow and _fast, PATHS_FLAT_TOP_SPEF and PATHS_FLAT_BLOCK_SPEF. Writes one line per endpoint whose worst setup slack
# at the slow corner is under the bound, then the worst hold endpoints at the fast corner.
source [file join $::env(FLOW_LIB) flow.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_classes: $name is not set"
  }
  return $::env($name)
}

set paths_stage [setting PATHS_STAGE]
set paths_mode [setting PATHS_MODE]
set paths_bound [setting PATHS_SLACK_MAX]
set paths_file [setting PATHS_OUT]

# Scale a SPEF's capacitance for a corner as the flow scales it
proc scaled_spef {spef corner} {
  set factor [dict get {slow 1.12 fast 0.88} $corner]
  set scaled [file join $::build_dir paths_[file rootname [file tail $spef]]_$corner.spef]
  exec python3 [file join [file dirname $::env(FLOW_LIB)] .. scripts scale_spef.py] --spef $spef --scale $factor \
    --out $scaled
  return $scaled
}

unset -nocomplain ::env(SIGNOFF_MODE)
set ::sdc_mode $paths_mode
if {[info exists ::env(PATHS_FLAT_INSTANCES)]} {
  # Flat: the final netlists of the top and its partitions, each with its extracted wires
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [setting PATHS_FLAT_LIBS_$corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach netlist [setting PATHS_FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design $::level
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner [scaled_spef [setting PATHS_FLAT_TOP_SPEF] $corner]
    foreach instance [setting PATHS_FLAT_INSTANCES] {
      read_spef -corner $corner -path $instance [scaled_spef [setting PATHS_FLAT_BLOCK_SPEF] $corner]
    }
  }
  set paths_wires "extracted, flat"
} else {
  # The stage's database, on estimated wires while placed and on its extraction once routed
  read_views
  if {$paths_stage in {floorplan pdn place}} {
    load_stage $paths_stage
  } else {
    load_clocked_stage $paths_stage
  }
  set paths_spef [file join $::build_dir $paths_stage.spef]
  if {[file exists $paths_spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner [scaled_spef $paths_spef $corner]
    }
    set paths_wires "extracted"
  } else {
    estimate_parasitics -placement
    set paths_wires "estimated"
  }
}
puts "path_classes: $::level $paths_stage, mode $paths_mode, $paths_wires wires, endpoints under $paths_bound ns"

# Walk one path: logic depth, cell and wire delay, and its points
proc path_figures {end} {
  set points [get_property $end points]
  set previous ""
  set depth 0
  set cell 0.0
  set wire 0.0
  set trace {}
  foreach point $points {
    # Some points of a flat netlist's paths answer no property; the path's figures leave them out
    if {[catch {get_property $point pin} pin]} {
      incr ::paths_pinless
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
        set cell [expr {$cell + $step}]
        incr depth
        set instance [get_property $pin instance]
        lappend trace "${name}:[get_property $instance ref_name]:[format %.3f $arrival]"
      } else {
        set wire [expr {$wire + $step}]
        lappend trace "${name}::[format %.3f $arrival]"
      }
    } else {
      lappend trace "${name}::[format %.3f $arrival]"
    }
    set previous $arrival
  }
  return [list $depth $cell $wire $trace]
}

set ::paths_pinless 0
set paths_out [open $paths_file w]
puts $paths_out "# $::level $paths_stage mode $paths_mode wires $paths_wires bound $paths_bound"
set paths_ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $paths_bound -sort_by_slack]
foreach end $paths_ends {
  lassign [path_figures $end] depth cell wire trace
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $paths_out [join [list setup [format %.3f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    $depth [format %.3f $cell] [format %.3f $wire] [join $trace " "]] "\t"]
}

# Worst hold endpoints at the fast corner
set paths_holds [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach end $paths_holds {
  puts $paths_out [join [list hold [format %.3f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
}
puts $paths_out "# end"
close $paths_out
puts "path_classes: $::paths_pinless path points without a pin passed over"
puts [format "path_classes: %d endpoints under %s ns, worst setup %.3f ns, worst hold %.3f ns" [llength $paths_ends] $paths_bound \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

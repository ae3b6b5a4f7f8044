# Montilla-RDO hand-off views, written from the final database: one session for each corner's timing view, with
# the abstract written once, and one session for each mode's constraints, as read at the slow corner

source [file join [file dirname [info script]] setup.tcl]
source [file join $::env(FLOW_LIB) closing.tcl]
load_clocked_stage final

set views $::env(HANDOFF_DIR)
file mkdir $views
switch $::env(HANDOFF_VIEW) {
  timing {
    # The block's timing view on its extracted wires, with the partitions by their own views
    set corner $::env(CORNERS)
    extract_routed_parasitics handoff_$corner
    write_timing_model -corner $corner -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
    if {$corner eq "slow"} {
      write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    }
    puts "handoff: wrote the $corner timing view"
  }
  constraints {
    # The mode's constraints with the port budgets resolved against the built tree
    set mode $::env(SDC_MODE)
    write_sdc [file join $views ${design}_$mode.sdc]
    puts "handoff: wrote the $mode constraints"
  }
  default {
    error "unknown view $::env(HANDOFF_VIEW)"
  }
}

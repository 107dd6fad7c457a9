# Abstract and timing view of a routed level for the handoff, one corner a session

source flow/common/setup.tcl

# The view is written without port drivers, since a driver on the clock
# port would be counted into every arc. With the tree built, the port
# budgets count from the mean clock arrival, as at sign-off.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
load_stage $level_dir/6_final.odb

# The ECO revision's margins, as its repair read them
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

set design $::env(DESIGN)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

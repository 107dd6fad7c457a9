# soe_lane abstract and timing view for the top, one corner a session

source flow/common/setup.tcl

# The view is written without port drivers, since a driver on the clock
# port would be counted into every arc. With the tree built, the port
# budgets count from the mean clock arrival, as at sign-off.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
load_stage $level_dir/6_final.odb
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

set corner $::env(CORNER)
write_timing_model -library_name soe_lane_$corner -cell_name soe_lane $level_dir/soe_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/soe_lane.lef
}

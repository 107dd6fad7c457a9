# Constraints of one mode for the handoff, as they apply to the routed level

source flow/common/setup.tcl

# The mode's port budgets count from the mean clock arrival, so the
# constraints are read on the extracted layout and written out with their
# reference pins resolved.
set ::clock_tree_built 1
read_libraries
read_db $level_dir/6_final.odb
read_spef $level_dir/6_final.spef
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)

# Detailed route of a level

source flow/common/setup.tcl
source flow/common/corners.tcl
set design $::env(DESIGN)
source flow/$design/settings.tcl
source flow/$design/closure_settings.tcl
set ::clock_tree_built 1
load_corners $level_dir/5_1_grt.odb
set_propagated_clock [all_clocks]
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

detailed_route -output_drc $level_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change.
set antenna_violations [check_antennas -report_file $level_dir/reports/antenna.rpt]
puts "route: $antenna_violations antenna violations"

write_db $level_dir/5_route.odb

# Detailed route of a level

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/port_buffers.tcl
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

# Repair on the extracted wires
# Setup is repaired where the global routes read it pessimistically, and
# hold only where it misses the routed margin, since every end was padded
# to the larger margin before. The edited nets are routed again.
extract_wires $level_dir/reports/route.spef
read_port_budgets
foreach line [corner_summary] {
  puts "routed: $line"
}
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
buffer_bare_ports $port_buffer_cell
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change.
set antenna_violations [check_antennas -report_file $level_dir/reports/antenna.rpt]
puts "route: $antenna_violations antenna violations"

write_db $level_dir/5_route.odb

# Global route of a level and the repair on its wires

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/port_buffers.tcl
set design $::env(DESIGN)
source flow/$design/settings.tcl
source flow/$design/closure_settings.tcl
set ::clock_tree_built 1
load_corners $level_dir/4_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
estimate_as_extracted

global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose

# Repair on the routed estimate
# The moved and new cells get their routes again at the end of the edits.
estimate_parasitics -global_routing
read_port_budgets
foreach line [corner_summary] {
  puts "global route: $line"
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports $port_buffer_cell
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
write_db $level_dir/5_1_grt.odb

set summary $level_dir/reports/grt_timing.txt
set channel [open $summary w]
foreach line [corner_summary] {
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $summary
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $summary

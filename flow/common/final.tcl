# Fill and final database of a level

source flow/common/setup.tcl
source flow/common/corners.tcl
set design $::env(DESIGN)
source flow/$design/settings.tcl
source flow/$design/closure_settings.tcl
set ::clock_tree_built 1
load_corners $level_dir/5_route.odb
set_propagated_clock [all_clocks]

# Filler cells in every gap, on the rails of the rows
# Decap cells take the wider gaps, which keeps the count of instances down.
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The router runs once more over the filled rows, to find and mend any
# violation that the fillers caused.
set drc_report $level_dir/reports/final_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "final: $drc_count routing violations"

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Timing on extracted wires, at both corners
extract_wires $level_dir/6_final.spef
read_port_budgets
report_corner_timing $level_dir/reports/final_timing.txt

# Clock arrival at the clock pins of hardened blocks, where the level has any
if {[info exists block_clock_pins]} {
  report_pin_arrivals $block_clock_pins $level_dir/reports/final_timing.txt
}

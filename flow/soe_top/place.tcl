# soe_top placement

source flow/common/setup.tcl
source flow/common/scan_stitch.tcl
source flow/soe_top/scan_order.tcl
source flow/soe_top/settings.tcl
load_stage $level_dir/2_floorplan.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/soe_top/channel_repeaters.tcl
source flow/soe_top/edge_ties.tcl

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Tie cells of the upper lanes' constant inputs, put at their pins after
# global placement, so that legalization takes them to the strip of rows
# just above the lanes
group_edge_ties [top_row_lanes $lanes] $edge_tie_group $tie_cells

# Scan chains of the top's own logic by location
stitch_scan_chains $scan_chains $sync_first_stage

# Port buffers, electrical repair and legalization
# A buffer at every port keeps the inner wires off the ports, so that the
# neighbours see one small pin and one strong driver. The channel repeaters
# stay where they stand, but repair may now size them and buffer behind them.
unset_dont_touch [get_cells $repeaters]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The improvement moves cells far enough to stretch some nets again.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_utilization
write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def

# Timing at the slow corner, estimated wires
source flow/common/report_timing.tcl
report_stage_timing $level_dir/reports/place_timing.txt

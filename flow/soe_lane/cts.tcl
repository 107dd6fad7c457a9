# soe_lane clock tree and timing repair

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/port_buffers.tcl
source flow/common/sram_clock.tcl
source flow/soe_lane/settings.tcl
source flow/soe_lane/closure_settings.tcl
load_corners $level_dir/3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Clock tree on the registers alone
# The SRAMs join the tree after it is built, so that it is balanced for the
# registers and the SRAMs are not clocked early on a macro branch of their own.
set sram_clocks [macro_clock_pins $macro_master clk]
detach_pins $sram_clocks
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  {*}[clock_tree_options $clock_skew]
hang_on_tree $sram_clocks $sram_clock_cell
detailed_placement
report_cts -out_file $level_dir/reports/cts_tree.txt

# Constraints again, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_clock.txt
foreach line [corner_summary] {
  puts "before repair: $line"
}

# Setup and hold at both corners
# The hold margin covers the routed wires and the sign-off extraction, so
# that hold at the fast corner keeps about 10 ps in the end.
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports $port_buffer_cell
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
write_db $level_dir/4_cts.odb
report_corner_timing $level_dir/reports/cts_timing.txt

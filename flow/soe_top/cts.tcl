# soe_top clock trees and timing repair

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/port_buffers.tcl
source flow/soe_top/settings.tcl
source flow/soe_top/closure_settings.tcl
load_corners $level_dir/3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Clock trees
# Each lane's clock pin is a sink with the insertion delay of its timing
# view, so the tree reaches it that much ahead of the band's registers.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  {*}[clock_tree_options $clock_skew]
detailed_placement
report_cts -out_file $level_dir/reports/cts_tree.txt

# Delay before the lanes' clock pins
# The tree brings each lane's clk pin ahead of the band's registers by about
# the view's longest clock path. A buffer before each pin moves the lanes'
# registers later, for a lane whose earliest registers would otherwise be
# the earliest of the whole clock. The list of cells may be empty.
foreach pin [get_pins $block_clock_pins] {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  foreach cell $lane_clock_delay_cells {
    set iterm [[ord::get_db_block] findITerm $name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $cell -load_pins [list $name] \
      -location [list [um $x] [um $y]] -buffer_name ${lane}_clock_delay -net_name ${lane}_clock
  }
}
detailed_placement

# Constraints again, with the port budgets counted from the built tree
# The reference register is picked as they are read, so the wires are
# estimated first, and again after for the wire settings they bring.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_clock.txt
report_pin_arrivals $block_clock_pins $level_dir/reports/cts_clock.txt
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

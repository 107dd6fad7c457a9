# laypnr's own repair loop for the ECO stage

# repair_routed_timing repairs on extracted wires, routes and extracts
# again, and takes back a round that ends worse. Cell moves and the finish
# of setup repair are left out, since both may change the clock tree.
proc repair_routed {} {
  repair_routed_timing -rounds 10 \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves} \
    -design_args [list -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin] \
    -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]
}

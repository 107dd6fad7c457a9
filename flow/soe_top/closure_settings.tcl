# soe_top settings from the clock tree on

# Clock tree
set clock_wire_layer M5
# A BUFx24 root and no BUFx4 bring the six lanes' clock pins within 2 ps of
# one another. With BUFx4 the trunk took one at 54 ps of slew and the lanes
# came 8 ps apart, which the clock spread could not spare (Top clock spread).
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_skew 30
set block_clock_pins {u_lane_*/clk}
# A small delay before the lanes' clock pins puts the lanes' registers
# inside the band's own window (see the top clock spread record)
set lane_clock_delay_cells {BUFx2_ASAP7_75t_L}

# Timing repair
set setup_margin 10
set hold_margin 12
set port_buffer_cell BUFx4_ASAP7_75t_R
set routed_setup_margin 5
set routed_hold_margin 8
# Port budgets read again on each stage's wires (see corners.tcl). The
# lane's stages still read them on the bare tree, as its release was built.
set port_budgets_on_wires 1

# Routing
set routing_adjustment 0.25

# Filler and decap cells, widest first, of both threshold voltages
set filler_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# soe_top layout settings

# Floorplan
set core_margin 1.08
set lane_master soe_lane
set lane_channel 12.0
set macro_halo 1.0
set band_height 40.0
# Rows above the upper lanes for the tie cells of their constant inputs
# (ten rows). With the lanes flush with the core's edge, legalization took
# those cells into the channels, up to 150 um from their pins, and the wires
# gave the pins 0.50 ns of transition (limit 0.14 ns).
set tie_strip 2.7
# The lanes are sized so that the die keeps this height to width.
set top_aspect 1.3
set tap_distance 25

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set vertical_pin_layer M5
set horizontal_pin_layer M4
set pin_length 0.6

# South edge, in thirds from west to east, and the west edge
set south_groups {
  {opa_desc_valid opa_desc_ready opa_desc* opa_valid opa_ready opa_data* opa_last}
  {res_desc_valid res_desc_ready res_desc* res_valid res_ready res_data* res_last}
  {opb_desc_valid opb_desc_ready opb_desc* opb_valid opb_ready opb_data* opb_last}
}
set west_order {
  rst_n cmp_* reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
  scan_en test_mode scan_in* scan_out*
}

# Pin edges, for the floorplan and its check
set pin_edges {
  clk     south
  opa_*   south
  opb_*   south
  res_*   south
  rst_n   west
  cmp_*   west
  reg_*   west
  scan_*  west
  test_mode west
}

# Power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}
set strap_m7 {width 0.544 spacing 0.192 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}

# Scan
# Chains 0 to 23 are the lanes' own and pass through their ports.
set scan_enable scan_en
set scan_chains {24 clk 25 clk 26 clk 27 clk 28 clk 29 clk 30 clk 31 reg_clk}
set sync_first_stage {*first_stage*}

# Placement
set place_density 0.55
set repeater_cell BUFx4f_ASAP7_75t_R
set channel_pins {scan_en test_mode scan_in* scan_out*}
# Lanes' constant inputs share a tie cell four at a time: at 24 a net, the
# wire's own resistance gave the far pins 0.889 ns of transition at the
# slow corner (limit 0.142 ns) in the whole top sign-off at 514c20b.
set edge_tie_group 4
set tie_cells {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}

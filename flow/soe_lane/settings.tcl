# soe_lane layout settings

# Floorplan
# The core is sized for the planned utilization after placement, so the
# synthesized cells are counted with their scan twins and with the 15% that
# repair added in placement (14% to 17% in the first placed lanes).
set utilization 0.54
set repair_allowance 1.15
set core_margin 1.08
set macro_master fakeram_256x128
set macro_halo 2.0
set pin_channel 14.0
set tap_distance 25

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set vertical_pin_layer M5
set horizontal_pin_layer M4
set pin_length 0.6

# Chain ports over the SRAM pairs, in the order of the buffers' names (A, B, R),
# each as {south north}
set pair_ports {
  {{fwd_in_a_data fwd_out_a_data}}
  {{fwd_in_b_data fwd_out_b_data} {fwd_in_ctrl fwd_out_ctrl} {rst_n rst_out_n}}
  {{ret_out_data ret_in_data} {ret_out_ctrl ret_in_ctrl} {ret_out_status ret_in_status}}
}

# Pin edges, for the floorplan and its check
set pin_edges {
  fwd_in_*   south
  ret_out_*  south
  rst_n      south
  lane_id*   south
  scan_*     south
  test_mode  south
  fwd_out_*  north
  ret_in_*   north
  rst_out_n  north
  clk        west
}

# Power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}

# Scan
set scan_enable scan_en
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set sync_first_stage {*first_stage*}

# Placement
set place_density 0.62

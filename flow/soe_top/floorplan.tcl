# soe_top floorplan

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/soe_top/settings.tcl

read_physical
read_libraries
read_verilog $level_dir/1_synth.v
link_design soe_top
read_constraints

set block [ord::get_db_block]

# Lane places from their lane_id ties
# Bit 2 of lane_id is the column and bits 1:0 the row, 0 at the band.
proc tied_value {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[[$driver getInst] getMaster] getName]
      if {[string match TIEHI* $master]} {
        return 1
      }
      if {[string match TIELO* $master]} {
        return 0
      }
      set next [[[$driver getInst] findITerm A] getNet]
    }
    set net $next
  }
  error "floorplan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
}

set lanes {}
foreach inst [find_macros $lane_master] {
  set column [tied_value [$inst findITerm "lane_id\[2\]"]]
  set row [expr {2 * [tied_value [$inst findITerm "lane_id\[1\]"]] + [tied_value [$inst findITerm "lane_id\[0\]"]]}]
  dict set lanes "$column $row" $inst
}
if {[dict size $lanes] != 6} {
  error "floorplan: [dict size $lanes] lane places, planned six"
}

# Die size from the lanes, the channels and the band
set lane_cell [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane_cell getWidth]]
set lane_height [um [$lane_cell getHeight]]
set core_width [snap_up [expr {2 * $lane_width + $lane_channel}] 0.054]
set core_height [snap_up [expr {$band_height + 3 * $lane_height + 2 * $lane_channel + $tie_strip}] 0.27]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: lane %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $lane_width $lane_height $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Lanes
# The left column is mirrored so that every clock pin faces the channel
# between the columns, where the clock trunk climbs.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set band_top [expr {$core_y0 + $band_height}]
# Each lane stands on a multiple of the M4 pitch, so that its clock pin,
# which is on M4, lies on one of the top's tracks.
set clock_pitch [um [[[ord::get_db_tech] findLayer $horizontal_pin_layer] getPitch]]
dict for {place inst} $lanes {
  lassign $place column row
  # The core width is rounded up to the site, so the right column is placed
  # from the left one, rounded down to the pitch on which the macro placer
  # puts it, to keep the channel between them within its width. Rows step by
  # a whole number of pitches for the same reason.
  set x [expr {$column ? [snap_down [expr {$core_x0 + $lane_width + $lane_channel}] $clock_pitch] : $core_x0}]
  set row_step [snap_down [expr {$lane_height + $lane_channel}] $clock_pitch]
  set y [expr {[snap_up $band_top $clock_pitch] + $row * $row_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# Channels
# Their rows take clock buffers and repeaters only: soft blockages keep the
# placer's logic out and let the later buffers in.
set left_x1 [expr {$core_x0 + $lane_width}]
set right_x0 [snap_down [expr {$left_x1 + $lane_channel}] $clock_pitch]
set lanes_y0 [snap_up $band_top $clock_pitch]
set channels [list [list $left_x1 $band_top $right_x0 $core_y1]]
for {set row 0} {$row < 2} {incr row} {
  set y0 [expr {$lanes_y0 + $row * $row_step + $lane_height}]
  set y1 [expr {$lanes_y0 + ($row + 1) * $row_step}]
  lappend channels [list $core_x0 $y0 $left_x1 $y1] [list $right_x0 $y0 $core_x1 $y1]
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# South pins
# The clock enters at the foot of the channel between the columns. Operand A
# takes the west third, the result the middle and operand B the east third,
# below the ingress, collector and ingress that serve them.
set m5_start [expr {$core_x0 + [dict get $strap_m5 offset]}]
set m5_straps [list $m5_start [dict get $strap_m5 width] [dict get $strap_m5 spacing] [dict get $strap_m5 pitch]]
set south_tracks [free_tracks $vertical_pin_layer x [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}] $m5_straps]
set clock_x [nearest_free $south_tracks {} [expr {($left_x1 + $right_x0) / 2}]]
place_edge_pin clk south $clock_x $vertical_pin_layer $pin_length
set third [expr {$core_width / 3}]
for {set i 0} {$i < 3} {incr i} {
  set low [expr {$core_x0 + $i * $third}]
  set high [expr {$low + $third}]
  set tracks [lsearch -all -inline -not -exact [free_tracks $vertical_pin_layer x $low $high $m5_straps] $clock_x]
  set names [ordered_ports [lindex $south_groups $i]]
  foreach at [spread $tracks [llength $names]] name $names {
    place_edge_pin $name south $at $vertical_pin_layer $pin_length
  }
}

# West pins, level with the band
set names [ordered_ports $west_order]
set west_tracks [free_tracks $horizontal_pin_layer y [expr {$core_y0 + 0.5}] [expr {$band_top - 0.5}] {}]
foreach at [spread $west_tracks [llength $names]] name $names {
  place_edge_pin $name west $at $horizontal_pin_layer $pin_length
}

# Scan flip-flops of the top's own logic
swap_scan_flops $scan_enable

report_utilization
write_db $level_dir/2_1_floorplan.odb

# soe_lane floorplan

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/soe_lane/settings.tcl

read_physical
read_libraries
read_verilog $level_dir/1_synth.v
link_design soe_lane
read_constraints

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# SRAM pairs
# Each buffer holds two SRAMs that face each other across a pin channel.
# The one whose read data reaches the low half of the return word goes on
# the left, mirrored, so that data bits run left to right across the pair.
proc data_bit_reached {net} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
          return $bit
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

set macros [find_macros $macro_master]
set groups {}
foreach inst $macros {
  regsub {\.[^.]+\.[^.]+$} [$inst getName] "" group
  dict lappend groups $group $inst
}
set pairs {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  if {[llength $members] != 2} {
    error "floorplan: $group holds [llength $members] SRAMs, not two"
  }
  set bits [lmap inst $members {data_bit_reached [[$inst findITerm "rd_out\[0\]"] getNet]}]
  if {[lindex $bits 0] ne "" && [lindex $bits 1] ne "" && [lindex $bits 0] > [lindex $bits 1]} {
    set members [lreverse $members]
  }
  lappend pairs $group $members
}
if {[dict size $pairs] != [llength $pair_ports]} {
  error "floorplan: [dict size $pairs] SRAM pairs, the plan has [llength $pair_ports]"
}

# Die size
# The cells need the free area of the planned utilization, counted with
# their scan twins and the buffers that placement repair adds. The lane is
# as wide as its SRAM row, or wider where a taller lane would make the top
# taller than top_aspect times its width. The top is worked out here as its
# own floorplan builds it, from three lanes, the band, the channels and the
# tie strip, with the same rounding. Lane widths step by the die's grid, and
# the one whose top comes nearest the aspect is taken.
set macro_master_cell [[ord::get_db] findMaster $macro_master]
set macro_width [um [$macro_master_cell getWidth]]
set macro_height [um [$macro_master_cell getHeight]]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set row_width [expr {[dict size $pairs] * $pair_width + 2 * $macro_halo}]
set cells [scan_cell_area]
set free_needed [expr {$cells * $repair_allowance / $utilization}]

# The pairs share out the width beyond the row, in the middle of equal parts.
proc pair_places {core_width} {
  global macro_halo pairs pair_width
  set pitch [expr {($core_width - 2 * $macro_halo) / [dict size $pairs]}]
  list $pitch [snap_down [expr {($pitch - $pair_width) / 2}] 0.048]
}

proc core_height_for {core_width} {
  global macro_halo macro_width macro_height pin_channel pairs free_needed row_height
  lassign [pair_places $core_width] pitch lead
  set blocked {}
  set row_top [expr {$macro_height + $macro_halo}]
  for {set i 0} {$i < [dict size $pairs]} {incr i} {
    set x [expr {$macro_halo + $i * $pitch + $lead}]
    foreach offset [list 0 [expr {$macro_width + $pin_channel}]] {
      lappend blocked [list [expr {$x + $offset - $macro_halo}] 0 \
        [expr {$x + $offset + $macro_width + $macro_halo}] $row_top]
    }
  }
  set height [snap_up [expr {($free_needed + [union_area $blocked]) / $core_width}] $row_height]
  set least [snap_up [expr {$macro_height + $macro_halo + 20 * $row_height}] $row_height]
  expr {max($height, $least)}
}

proc top_die {lane_width lane_height} {
  set plan [read_settings flow/soe_top/settings.tcl]
  dict with plan {
    set width [snap_up [expr {2 * $lane_width + $lane_channel}] 0.054]
    set height [snap_up [expr {$band_height + 3 * $lane_height + 2 * $lane_channel + $tie_strip}] 0.27]
    list [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}] $top_aspect
  }
}

# The die width is a multiple of the M5 and site pitches, so that a mirrored
# lane at the top keeps its pins on the top's tracks.
set die_step 0.432
set step [expr {int(ceil(($row_width + 2 * $core_margin) / $die_step - 1e-9))}]
set nearest {}
while {1} {
  set die_width [expr {$step * $die_step}]
  set die_height [snap_up [expr {[core_height_for [expr {$die_width - 2 * $core_margin}]] + 2 * $core_margin}] 0.27]
  lassign [top_die $die_width $die_height] top_width top_height top_aspect
  set miss [expr {abs($top_height / $top_width - $top_aspect)}]
  if {$nearest eq "" || $miss < [lindex $nearest 0]} {
    set nearest [list $miss $step]
  }
  if {$top_height <= $top_aspect * $top_width} break
  incr step
}
set die_width [expr {[lindex $nearest 1] * $die_step}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [core_height_for $core_width]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] 0.27]
lassign [pair_places $core_width] pair_pitch pair_lead
lassign [top_die $die_width $die_height] top_width top_height
puts [format "floorplan: top die %.3f x %.3f um expected, %.4f tall to 1 wide" \
  $top_width $top_height [expr {$top_height / $top_width}]]
puts [format "floorplan: cells %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cells $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM row along the north edge, flush with the core
set core_x0 $core_margin
set core_y1 [expr {$core_margin + $core_height}]
set macro_y [snap_down [expr {$core_y1 - $macro_height}] 0.048]
set i 0
foreach {group members} $pairs {
  lassign $members left right
  set x [snap_down [expr {$core_x0 + $macro_halo + $i * $pair_pitch + $pair_lead}] 0.048]
  place_macro -macro_name [$left getName] -location [list $x $macro_y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_width + $pin_channel}] $macro_y] -orientation R0
  incr i
}
foreach inst $macros {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

# Taps
# The endcaps are tap cells too, so that the short rows in the pin channels
# keep a tap at each end.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Chain pins
# Forward and return bits cross the SRAMs on M5, so each bit takes the same
# track on the south and the north edge, over the pair that reads or writes
# it. The tracks beside the M5 straps stay free.
set m5_start [expr {$core_x0 + [dict get $strap_m5 offset]}]
set m5_straps [list $m5_start [dict get $strap_m5 width] [dict get $strap_m5 spacing] [dict get $strap_m5 pitch]]
set taken {}
foreach {group members} $pairs ports_of_pair $pair_ports {
  set tracks {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend tracks {*}[free_tracks $vertical_pin_layer x \
      [expr {[um [$box xMin]] + 0.2}] [expr {[um [$box xMax]] - 0.2}] $m5_straps]
  }
  set south_names {}
  set north_names {}
  foreach ports $ports_of_pair {
    lassign $ports south north
    set south_bits [port_bits "${south}*"]
    set north_bits [port_bits "${north}*"]
    if {[llength $south_bits] != [llength $north_bits]} {
      error "floorplan: $south and $north differ in width"
    }
    lappend south_names {*}$south_bits
    lappend north_names {*}$north_bits
  }
  foreach at [spread $tracks [llength $south_names]] south $south_names north $north_names {
    place_edge_pin $south south $at $vertical_pin_layer $pin_length
    place_edge_pin $north north $at $vertical_pin_layer $pin_length
    dict set taken $at 1
  }
}

# Lane number and test pins on the south edge
# Each scan chain starts and ends in its own quarter of the lane, and the
# lane number and test controls sit near the middle.
set core_x1 [expr {$core_x0 + $core_width}]
set south_tracks [free_tracks $vertical_pin_layer x [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}] $m5_straps]
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach name [concat [port_bits lane_id*] scan_en test_mode] {
  set at [nearest_free $south_tracks $taken $middle]
  place_edge_pin $name south $at $vertical_pin_layer $pin_length
  dict set taken $at 1
}
set chain_count [dict size $scan_chains]
foreach chain [dict keys $scan_chains] {
  set target [expr {$core_x0 + ($chain + 0.5) * $core_width / $chain_count}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set at [nearest_free $south_tracks $taken $target]
    place_edge_pin $name south $at $vertical_pin_layer $pin_length
    dict set taken $at 1
  }
}

# Clock on the west edge, level with the middle of the band
# The west edge faces the channel between the columns at the top in both
# columns, since the left column is mirrored.
set band_middle [expr {($core_margin + $macro_y - $macro_halo) / 2}]
set west_tracks [free_tracks $horizontal_pin_layer y $core_margin $core_y1 {}]
place_edge_pin clk west [nearest_free $west_tracks {} $band_middle] $horizontal_pin_layer $pin_length

# Scan flip-flops
swap_scan_flops $scan_enable

report_utilization
write_db $level_dir/2_1_floorplan.odb

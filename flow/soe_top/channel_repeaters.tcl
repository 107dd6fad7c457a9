# Repeaters that steer the upper lanes' test nets up the channel

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells already placed in each row, as {row {x0 x1 ..}}
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows_at {}
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
        dict lappend occupied [$row getName] [$box xMin] [$box xMax]
        break
      }
    }
  }
  return $occupied
}

# The free site nearest to a point, in the row under it or the rows beside it
proc place_on_free_site {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    set rise [expr {abs([$box yMin] - $y)}]
    if {$rise > [dbu 3.0]} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$origin + (($x - $origin) / $site + $sign * $step) * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set clear 1
        if {[dict exists $::occupied [$row getName]]} {
          foreach {x0 x1} [dict get $::occupied [$row getName]] {
            if {$left < $x1 && $left + $width > $x0} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set cost [expr {abs($left - $x) + $rise}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $left [$box yMin]]
          }
          break
        }
      }
      if {[llength $best] && $step * $site > [lindex $best 0]} break
    }
  }
  if {![llength $best]} {
    error "channel repeaters: no free site near [um $x] [um $y]"
  }
  lassign $best cost row left bottom
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::occupied [$row getName] $left [expr {$left + $width}]
}

proc add_repeater {location args} {
  set repeater [insert_buffer -buffer_cell $::repeater_cell -location $location \
    -buffer_name channel_repeater -net_name channel_net {*}$args]
  place_on_free_site $repeater [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  lappend ::repeaters [$repeater getName]
  return $repeater
}

# The scan and test pins of a lane sit on its south edge, so for the lanes
# above the first row they lie a lane or two away from the band. Left to
# itself, repair buffers these nets straight over the lanes, where no cell
# can stand, and leaves 160 um of bare wire. A repeater at the foot of the
# channel and one beside each row steer the nets up the channel instead,
# whose rows take the repeaters that repair adds between them. The steering
# repeaters stand on free sites, held there through global placement.
set lanes [find_macros $lane_master]
set lane_width [um [[[lindex $lanes 0] getMaster] getWidth]]
set row_bottoms [lsort -real -unique [lmap lane $lanes {um [[$lane getBBox] yMin]}]]
set column_lefts [lsort -real -unique [lmap lane $lanes {um [[$lane getBBox] xMin]}]]
set channel_x [expr {([lindex $column_lefts 0] + $lane_width + [lindex $column_lefts end]) / 2}]
set foot [list $channel_x [expr {[lindex $row_bottoms 0] - 1.0}]]
set occupied [row_occupancy]

# Lane pins by net: inputs gather per row, outputs stand alone
set inputs {}
set outputs {}
set repeaters {}
foreach lane $lanes {
  set row [lsearch -real $row_bottoms [um [[$lane getBBox] yMin]]]
  if {$row == 0} continue
  set junction [list $channel_x [expr {[lindex $row_bottoms $row] - $lane_channel / 2}]]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![matches_any [[$iterm getMTerm] getName] $channel_pins]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net $junction
    } else {
      dict lappend inputs [$net getName] [list $junction [pin_name $iterm]]
    }
  }
}

# A repeater beside each row that a net climbs to, fed from the foot
dict for {net loads} $inputs {
  set by_junction {}
  foreach load $loads {
    dict lappend by_junction [lindex $load 0] [lindex $load 1]
  }
  set feeds {}
  dict for {junction pins} $by_junction {
    lappend feeds "[[add_repeater $junction -load_pins $pins] getName]/A"
  }
  add_repeater $foot -load_pins $feeds
}
foreach {net junction} $outputs {
  set near [add_repeater $junction -net [$net getName]]
  add_repeater $foot -net [[[$near findITerm Y] getNet] getName]
}
set_dont_touch [get_cells $repeaters]
puts "channel repeaters: [llength $repeaters] on [expr {[dict size $inputs] + [llength $outputs] / 2}] nets"

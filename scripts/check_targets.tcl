# Cell mix and channel targets of a placed or routed level, from its DEF

set level $::env(LEVEL)
set slvt_limit 25.0
set hold_limit 10.0
set channel_limit 12.0
set lane_master soe_lane

# Hold repair names each buffer that it inserts hold<N>.
set hold_pattern {^(.*/)?hold[0-9]+$}

# Taps, fill and decaps do no logic and count in neither share.
set physical_patterns {TAPCELL* FILLER* DECAP*}

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_targets $::level: $::failures failures"
    exit 1
  }
  puts "check_targets $::level: pass"
  exit 0
}

if {![file isfile $::env(DEF)]} {
  fail "no DEF $::env(DEF)"
  finish
}
if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  fail "cannot read the layout: $message"
  finish
}

set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {dbu} {
  expr {double($dbu) / $::dbu_per_um}
}

proc physical_only {master_name} {
  foreach pattern $::physical_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Standard cells of this level
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq $lane_master} {
      lappend lanes $inst
    }
    continue
  }
  if {[physical_only $name]} continue
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {!$cells} {
  fail "no standard cells in $::env(DEF)"
  finish
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
set line [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > $slvt_limit} {
  fail "$line, over $slvt_limit%"
} else {
  pass "$line, limit $slvt_limit%"
}

# Hold buffers
set share [expr {100.0 * $hold_area / $area}]
set line [format "hold buffers %d, %.1f of %.1f um2 of cells, %.2f%%" $hold_cells $hold_area $area $share]
if {$share >= $hold_limit} {
  fail "$line, not under $hold_limit%"
} else {
  pass "$line, limit under $hold_limit%"
}

# Channels between the lanes
# Lanes that share a left edge form a column. The channels are the gaps
# between rows of a column and between the facing edges of the columns.
if {$level eq "soe_top"} {
  set columns {}
  foreach inst $lanes {
    set box [$inst getBBox]
    dict lappend columns [format %.3f [um [$box xMin]]] \
      [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set channel_faults 0
  set widths {}
  if {[llength $lanes] != 6 || [dict size $columns] != 2} {
    fail "[llength $lanes] lanes in [dict size $columns] columns, planned six in two"
    incr channel_faults
  } else {
    set left_edges [lsort -real [dict keys $columns]]
    set column_boxes {}
    foreach key $left_edges {
      set column [lsort -real -index 2 [dict get $columns $key]]
      if {[llength $column] != 3} {
        fail "column at x $key um holds [llength $column] lanes, planned three"
        incr channel_faults
      }
      for {set i 0} {$i < [llength $column] - 1} {incr i} {
        lassign [lindex $column $i] lower_name - - - lower_top
        lassign [lindex $column $i+1] upper_name - upper_bottom
        set gap [expr {$upper_bottom - $lower_top}]
        lappend widths $gap
        if {$gap > $channel_limit + 0.001 || $gap < 0} {
          fail [format "channel between %s and %s is %.3f um" $lower_name $upper_name $gap]
          incr channel_faults
        }
      }
      lappend column_boxes $column
    }
    lassign $column_boxes left right
    foreach lower $left upper $right {
      lassign $lower left_name - - left_x1
      lassign $upper right_name right_x0
      set gap [expr {$right_x0 - $left_x1}]
      lappend widths $gap
      if {$gap > $channel_limit + 0.001 || $gap < 0} {
        fail [format "channel between %s and %s is %.3f um" $left_name $right_name $gap]
        incr channel_faults
      }
    }
  }
  if {!$channel_faults} {
    set widths [lsort -real $widths]
    pass [format "%d channels between lanes, %.3f to %.3f um, limit %.1f um" \
      [llength $widths] [lindex $widths 0] [lindex $widths end] $channel_limit]
  }
}

finish

# Floorplan and scan targets of a placed level, from its DEF

set level $::env(LEVEL)
source flow/$level/settings.tcl

# Targets of each level: highest routing layer, utilization band, scan chains
set targets {
  soe_lane {top_layer M6 utilization {50 58} chains 4}
  soe_top {top_layer M7 chains 32 aspect {1.3 0.004}}
}
set top_routing_layer [dict get $targets $level top_layer]
set scan_chain_total [dict get $targets $level chains]
if {[dict exists $targets $level utilization]} {
  set utilization_range [dict get $targets $level utilization]
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  expr {double($dbu) / $::dbu_per_um}
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc near {a b {tolerance 0.05}} {
  expr {abs($a - $b) <= $tolerance}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep-out halos
set halo_faults 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "[$inst getName] has no halo"
    incr halo_faults
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[um [$halo $side]] < $macro_halo - 1e-6} {
      fail "[$inst getName] halo [um [$halo $side]] um is under $macro_halo um"
      incr halo_faults
      break
    }
  }
}
if {!$halo_faults} {
  pass "[llength $macros] macros with halos of $macro_halo um or more"
}

# Utilization: cells over the core less macros and their halos
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set xa [lindex $xs $i]
      set xb [lindex $xs $i+1]
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  }
  lassign $margins left bottom right top
  set x0 [expr {max($core_x0, [um [$box xMin]] - $left)}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $bottom)}]
  set x1 [expr {min($core_x1, [um [$box xMax]] + $right)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $top)}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend blocked [list $x0 $y0 $x1 $y1]
  }
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $blocked]}]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cells / $free}]
set summary [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2)" $utilization $cells $free]
if {[info exists utilization_range]} {
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    fail "$summary, outside $low to $high%"
  } else {
    pass $summary
  }
} else {
  pass "$summary, not bounded at this level"
}

# Macro plan
proc orient_of {inst} {
  $inst getOrient
}

if {$level eq "soe_lane"} {
  # Three facing pairs in one row, flush with the north edge of the core
  set groups {}
  foreach inst $macros {
    regsub {\.[^.]+\.[^.]+$} [$inst getName] "" group
    dict lappend groups $group $inst
  }
  set plan_faults 0
  set previous_x -1
  foreach group [lsort [dict keys $groups]] {
    set members [lsort -real -index 1 [lmap inst [dict get $groups $group] {list $inst [um [[$inst getBBox] xMin]]}]]
    if {[llength $members] != 2} {
      fail "$group holds [llength $members] SRAMs, not a pair"
      incr plan_faults
      continue
    }
    lassign [lindex $members 0] left left_x
    lassign [lindex $members 1] right right_x
    if {[orient_of $left] ne "MY" || [orient_of $right] ne "R0"} {
      fail "$group pair is [orient_of $left] and [orient_of $right], planned MY and R0"
      incr plan_faults
    }
    set channel [expr {$right_x - [um [[$left getBBox] xMax]]}]
    if {![near $channel $pin_channel 0.5]} {
      fail "$group pin channel is [format %.2f $channel] um, planned $pin_channel"
      incr plan_faults
    }
    if {$left_x < $previous_x} {
      fail "$group stands out of order"
      incr plan_faults
    }
    set previous_x $left_x
    foreach inst [list $left $right] {
      if {![near [um [[$inst getBBox] yMax]] $core_y1 0.1]} {
        fail "[$inst getName] is not in the row at the north edge of the core"
        incr plan_faults
      }
    }
  }
  if {[llength $macros] != 6} {
    fail "[llength $macros] SRAMs, planned six"
    incr plan_faults
  }
  if {!$plan_faults} {
    pass "SRAMs in three facing pairs (MY, R0) along the north edge"
  }
} else {
  # Two columns of three lanes over the band, the left column mirrored
  set plan_faults 0
  set lanes [lsort -real -index 1 [lmap inst $macros {list $inst [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]}]]
  if {[llength $lanes] != 6} {
    fail "[llength $lanes] lanes, planned six"
    incr plan_faults
  } else {
    set columns [list [lrange $lanes 0 2] [lrange $lanes 3 5]]
    foreach column $columns orient {MY R0} side {left right} {
      set column [lsort -real -index 2 $column]
      set x [lindex $column 0 1]
      set y [expr {$core_y0 + $band_height}]
      foreach item $column {
        lassign $item inst lane_x lane_y
        if {[orient_of $inst] ne $orient} {
          fail "[$inst getName] in the $side column is [orient_of $inst], planned $orient"
          incr plan_faults
        }
        if {![near $lane_x $x]} {
          fail "[$inst getName] is out of line in the $side column"
          incr plan_faults
        }
        if {![near $lane_y $y 0.5]} {
          fail "[$inst getName] is at y [format %.2f $lane_y] um, planned [format %.2f $y]"
          incr plan_faults
        }
        set y [expr {[um [[$inst getBBox] yMax]] + $lane_channel}]
      }
    }
    set gap [expr {[lindex $columns 1 0 1] - [um [[[lindex $columns 0 0 0] getBBox] xMax]]}]
    if {![near $gap $lane_channel 0.5]} {
      fail "channel between the columns is [format %.2f $gap] um, planned $lane_channel"
      incr plan_faults
    }
  }
  if {!$plan_faults} {
    pass "lanes in two columns of three, left column MY, $lane_channel um channels"
  }
}

# Die's height to width
# The lanes' die grid allows steps of about 0.4% in the ratio, so it is held
# to within 0.004 of the outline's.
if {[dict exists $targets $level aspect]} {
  lassign [dict get $targets $level aspect] aspect tolerance
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {$height / $width}]
  set summary [format "die %.3f x %.3f um, %.4f tall to 1 wide" $width $height $ratio]
  if {abs($ratio - $aspect) > $tolerance} {
    fail "$summary, planned $aspect within $tolerance"
  } else {
    pass "$summary"
  }
}

# Pins on their planned edges
proc planned_edge {name} {
  foreach {pattern edge} $::pin_edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

set pin_faults 0
set pin_x {}
set top_layer_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    incr pin_faults
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  dict set pin_x $name $x
  set distances [dict create \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set planned [planned_edge $name]
  if {$planned eq ""} {
    fail "$name has no planned edge"
    incr pin_faults
  } elseif {$edge ne $planned} {
    fail "$name is on the $edge edge, planned $planned"
    incr pin_faults
  }
  if {[$layer getRoutingLevel] > $top_layer_level} {
    fail "$name is on [$layer getName], above $top_routing_layer"
    incr pin_faults
  }
}
if {[info exists pair_ports]} {
  foreach {south north} [concat {*}[concat {*}$pair_ports]] {
    foreach name [dict keys $pin_x] {
      if {![string match "${south}*" $name]} continue
      set other [string map [list $south $north] $name]
      if {![dict exists $pin_x $other] || ![near [dict get $pin_x $name] [dict get $pin_x $other] 0.001]} {
        fail "$name and $other are not at the same x"
        incr pin_faults
      }
    }
  }
}
if {!$pin_faults} {
  pass "[dict size $pin_x] pins on their planned edges and layers"
}

# Routing layers of the flow
set layer_faults 0
foreach setting {signal_layers clock_layers} {
  set highest [lindex [split [set $setting] -] end]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $top_layer_level} {
    fail "$setting reach $highest, above $top_routing_layer"
    incr layer_faults
  }
}
if {!$layer_faults} {
  pass "routing layers $signal_layers (clock $clock_layers), within $top_routing_layer"
}

# Scan chains
# Each chain is followed from scan_in through SI and QN pins, across buffers
# and inverters that repair may have put in, and across lanes at the top.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$cell findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The next stops on a scan net: SI pins, lane scan inputs and scan_out ports
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 100 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list block $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set scan_faults 0
set stitched {}
set chain_count 0
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach name $scan_inputs {
  set bterm [$block findBTerm $name]
  regexp {\[([0-9]+)\]$} $name -> index
  incr chain_count
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index splits or stops after [llength $loads] ways at [$net getName]"
      incr scan_faults
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "block"} {
      set lane [$item getInst]
      regsub {scan_in} [[$item getMTerm] getName] scan_out out_pin
      lappend clocks "[$lane getName] (its own chain)"
      set net [[$lane findITerm $out_pin] getNet]
      incr length
      continue
    }
    if {[dict exists $stitched [$item getName]]} {
      fail "chain $index runs into a loop at [$item getName]"
      incr scan_faults
      break
    }
    dict set stitched [$item getName] 1
    set root [clock_root $item]
    if {$root ni $clocks} {
      lappend clocks $root
    }
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not scan_out\[$index\]"
    incr scan_faults
  }
  set domains [lsearch -all -inline -not $clocks "* (its own chain)"]
  if {[llength $domains] > 1} {
    fail "chain $index crosses clock domains: $domains"
    incr scan_faults
  }
  if {[llength $domains] == 1 && [dict exists $scan_chains $index] && [dict get $scan_chains $index] ne [lindex $domains 0]} {
    fail "chain $index runs on [lindex $domains 0], planned [dict get $scan_chains $index]"
    incr scan_faults
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
    incr scan_faults
  }
  puts [format "     chain %2d: %5d stops on %s" $index $length [join $clocks ", "]]
}
if {$chain_count != $scan_chain_total} {
  fail "$chain_count scan chains, planned $scan_chain_total"
  incr scan_faults
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flip-flops on no chain"
  incr scan_faults
}
if {!$scan_faults} {
  pass "$chain_count scan chains, each in one clock domain, [dict size $stitched] flip-flops"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"

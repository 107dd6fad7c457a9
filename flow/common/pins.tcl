# Pin placement by tracks

# Free tracks of a layer along x (vertical layer) or y (horizontal layer),
# within [low, high] and clear of the power straps {start width spacing pitch}
proc free_tracks {layer_name axis low high straps} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[um [$layer getSpacing]] + [um [$layer getWidth]] / 2.0}]
  set found {}
  foreach position $positions {
    set at [um $position]
    if {$at < $low || $at > $high} continue
    set clear 1
    foreach {start width spacing pitch} $straps {
      set phase [expr {fmod($at - $start, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      set busy [expr {2 * $width + $spacing}]
      if {$phase > $pitch - $clearance || $phase < $busy + $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend found $at
    }
  }
  return $found
}

# Spread count pins evenly over the tracks, returning the chosen positions
proc spread {tracks count} {
  set total [llength $tracks]
  if {$count > $total} {
    error "spread: $count pins for $total tracks"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $chosen
}

# Nearest track to a position that is not yet taken
proc nearest_free {tracks taken target} {
  set best ""
  foreach at $tracks {
    if {[dict exists $taken $at]} continue
    if {$best eq "" || abs($at - $target) < abs($best - $target)} {
      set best $at
    }
  }
  if {$best eq ""} {
    error "nearest_free: no track left near $target"
  }
  return $best
}

proc place_edge_pin {name edge at layer length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    south {
      set location [list $at [expr {[um [$die yMin]] + $length / 2}]]
      set size [list $width $length]
    }
    north {
      set location [list $at [expr {[um [$die yMax]] - $length / 2}]]
      set size [list $width $length]
    }
    west {
      set location [list [expr {[um [$die xMin]] + $length / 2}] $at]
      set size [list $length $width]
    }
    east {
      set location [list [expr {[um [$die xMax]] - $length / 2}] $at]
      set size [list $length $width]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Bus bits of a port pattern, in bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

# Port bits of several patterns, each once, in the order of the patterns
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [port_bits $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

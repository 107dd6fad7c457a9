# Tie cells for the lane inputs held constant at the top

# The top row of lanes has its return chain inputs on the die's north edge,
# held at 0. Synthesis ties them all to one cell, and placement repair
# then gives every pin a tie and a buffer of its own in the nearest rows,
# from where 700 wires crowd the edge. Here each lane gets a tie cell for
# every group of pins along one edge, put at the group's middle pin after
# global placement so that legalization takes it to the rows beside that
# edge, and the repairs leave these nets alone.
proc tied_value {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
      return 0
    }
    if {[string match TIEHI* $master]} {
      return 1
    }
  }
  return ""
}

# Lanes whose top edge is the highest
proc top_row_lanes {lanes} {
  set top [tcl::mathfunc::max {*}[lmap lane $lanes {expr {[[$lane getBBox] yMax]}}]]
  set found {}
  foreach lane $lanes {
    if {[[$lane getBBox] yMax] == $top} {
      lappend found $lane
    }
  }
  return $found
}

proc group_edge_ties {lanes group_size tie_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  set old_nets {}
  foreach lane $lanes {
    # Pins are grouped by value and by edge: the lane's own constant inputs
    # (lane_id) lie on another edge than the return chain's.
    set lane_box [$lane getBBox]
    set middle [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]
    set pins {}
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set value [tied_value $net]
      if {$value eq ""} continue
      dict set old_nets [$net getName] $net
      set box [$iterm getBBox]
      set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
      dict lappend pins [list $value $edge] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    }
    dict for {key found} $pins {
      set value [lindex $key 0]
      set found [lsort -integer -index 1 $found]
      for {set start 0} {$start < [llength $found]} {incr start $group_size} {
        set group [lrange $found $start [expr {$start + $group_size - 1}]]
        set name "[$lane getName]_edge_tie_$count"
        set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_cells $value]] "${name}_cell"]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        lassign [lindex $group [expr {[llength $group] / 2}]] iterm x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set_dont_touch [get_nets $name]
        incr count
      }
    }
  }
  # A tie cell that drives nothing now goes, with its net.
  dict for {name net} $old_nets {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  puts "edge ties: $count tie cells for the lanes' constant inputs"
}

# Scan order by clock gate
#
# Most of the band's registers sit behind clock gates, one for each FIFO
# entry or head, whose branches reach their registers some 40 ps apart. A
# chain that hops between such registers by location needs hold buffers on
# nearly every hop, so each strip is walked one gate's registers at a time,
# gates in order along the strip, and only the hops between gates cross
# branches.

rename walk_strip walk_strip_by_location

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

proc walk_strip {items band} {
  set groups {}
  foreach item $items {
    dict lappend groups [clock_gate_of [lindex $item 0]] $item
  }
  set centers {}
  dict for {gate members} $groups {
    set sum 0
    foreach item $members {
      incr sum [lindex $item 1]
    }
    lappend centers [list $gate [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach center [lsort -integer -index 1 $centers] {
    lappend order {*}[walk_strip_by_location [dict get $groups [lindex $center 0]] $band]
  }
  return $order
}

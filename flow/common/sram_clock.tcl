# SRAM clock pins, taken off the clock net for the tree and hung on it after

# The clock pins of the macros of one master
proc macro_clock_pins {master_name pin_name} {
  set found {}
  foreach inst [find_macros $master_name] {
    lappend found [$inst findITerm $pin_name]
  }
  return $found
}

proc detach_pins {iterms} {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells of the tree that drive register clock pins, the leaves
proc clock_leaf_buffers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} continue
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest leaf, so that the SRAM sees its clock about when
# the registers around it do.
proc hang_on_tree {iterms buffer_cell} {
  set leaves [clock_leaf_buffers]
  if {![llength $leaves]} {
    error "sram clock: the tree has no leaves"
  }
  foreach iterm $iterms {
    lassign [box_center [$iterm getBBox]] x y
    set best ""
    foreach leaf $leaves {
      lassign [box_center [$leaf getBBox]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed ""
    foreach input [$best getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
    $iterm connect $feed
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $name] \
      -location [list [um $x] [um $y]] -buffer_name sram_clock -net_name sram_clock]
    puts [format "sram clock: %s on a %s fed like %s, %.1f um away" $name $buffer_cell [$best getName] [um $best_distance]]
  }
}

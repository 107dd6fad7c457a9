# Scan chains stitched by location

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The clock port behind a flip-flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order of {inst x y} items: up in bands along one half, down the other
proc walk_strip {items band} {
  set items [lsort -integer -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set order {}
  foreach part [list [lrange $items 0 $half-1] [lrange $items $half end]] direction {up down} {
    set bands {}
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  lmap item $order {lindex $item 0}
}

# A net that feeds nothing goes, with the ties, buffers and inverters that
# drove it, back to the first cell that drives something else too.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

# The port leaves its tie or placeholder logic, which goes.
proc connect_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    $bterm disconnect
    remove_dead_net $old
  }
  $bterm connect $net
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# The flip-flops of one clock are cut into as many vertical strips as that
# clock has chains, and each strip is walked up its left half and down its
# right half, so that its chain starts and ends near the south edge. A chain
# never ends on the first stage of a synchronizer (first_stage, a pattern),
# whose output would then leave the block. chains holds {index clock ..}.
proc stitch_scan_chains {chains first_stage {band_um 5.0}} {
  set block [ord::get_db_block]
  set band [dbu $band_um]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    dict lappend by_clock $root [list $inst {*}[inst_center $inst]]
  }
  foreach root [dict keys $by_clock] {
    if {$root ni [dict values $chains]} {
      error "scan stitch: [llength [dict get $by_clock $root]] scan flip-flops on clock '$root', which has no chain"
    }
  }
  dict for {root items} $by_clock {
    set indexes {}
    foreach {index clock} $chains {
      if {$clock eq $root} {
        lappend indexes $index
      }
    }
    set items [lsort -integer -index 1 $items]
    set count [llength $indexes]
    set total [llength $items]
    for {set k 0} {$k < $count} {incr k} {
      set index [lindex $indexes $k]
      set strip [lrange $items [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set order [walk_strip $strip $band]
      set last [lindex $order end]
      if {[string match $first_stage [$last getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
      }
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
      }
      connect_port "scan_out\[$index\]" $previous
      puts "scan stitch: chain $index on $root, [llength $order] flip-flops"
    }
  }
  remove_idle_ties
}

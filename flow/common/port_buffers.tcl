# Port buffers kept through repair

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Ports whose net reaches logic with no buffer or inverter between, clocks
# aside
proc bare_ports {} {
  set clocks [clock_ports]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] != 1 || ![is_buffer [[lindex $iterms 0] getInst]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Repair can rebuild the logic at a port and join it to the port net. A
# buffer goes back between the port and that logic, after an input's pin
# or before an output's.
proc buffer_bare_ports {buffer_cell} {
  set bare [bare_ports]
  foreach bterm $bare {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
    } else {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      # The inner loads move to a net of their own ahead of the port buffer.
      if {[llength $loads]} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
          -buffer_name port_buffer -net_name port_net
      }
      if {$driver ne "" && ![is_buffer [$driver getInst]]} {
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
          -buffer_name port_buffer -net_name port_net
      }
    }
  }
  puts "port buffers: [llength $bare] ports buffered again"
}

# Clock skew and insertion delay of a level with its clock tree, from its DEF

set level $::env(LEVEL)

proc stop {message} {
  puts "FAIL $message"
  puts "report_clocks $::level: failed"
  exit 1
}

foreach file [concat $::env(DEF) $::env(SDC) $::env(LEFS) $::env(LIBS)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}
# The kit's cells have timing groups on output pins, which the reader notes
# once a cell.
suppress_message STA 1212
if {[catch {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "cannot read the layout: $message"
}

set block [ord::get_db_block]

# Clock sinks behind each clock port
# A sink is a clock pin of a register, clock gate, SRAM or lane. Repeaters
# between the port and a sink are the tree, and clock gates pass the walk on
# to their own sinks.
proc clock_sinks {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port $port_name is missing or open"
  }
  set direct 0
  set buffered 0
  set repeaters 0
  set frontier [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$depth + 1}]]
          }
        }
        continue
      }
      if {$depth == 0} {
        incr direct
      } else {
        incr buffered
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $depth]
        }
      }
    }
  }
  list $direct $buffered $repeaters
}

# Timing with propagated clocks
set ::clock_tree_built 1
if {[catch {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
} message]} {
  stop "cannot read the constraints: $message"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_name $source]
  }
}
if {![dict size $clock_ports]} {
  stop "the constraints define no clock on a port"
}
set missing {}
dict for {clock port} $clock_ports {
  lassign [clock_sinks $port] direct buffered repeaters
  puts [format "clock %s: %d sinks behind %d repeaters, %d on the port net" $clock $buffered $repeaters $direct]
  if {$direct > 0} {
    lappend missing "$clock ($direct of [expr {$direct + $buffered}] sinks hang on port $port)"
  }
}
if {[llength $missing]} {
  stop "no clock tree: [join $missing {, }]. Report clocks on a database after the clock tree stage."
}

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# Insertion delay and spread at the registers, against the specification's
# targets (slow corner, ps)
set targets {
  soe_lane {clk {insertion 350 spread 100}}
  soe_top {clk {insertion 600 spread 100} reg_clk {insertion 350 spread 100}}
}
set failures 0
foreach clock [lsort [dict keys $clock_ports]] {
  if {![dict exists $targets $level $clock]} {
    stop "no target for clock $clock of $level"
  }
  set limits [dict get $targets $level $clock]
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 1
  set report [sta::redirect_string_end]
  puts $report
  set insertion {}
  set spread {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line - low high]} {
      lappend insertion $high
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line - value]} {
      lappend spread $value
    }
  }
  if {![llength $insertion] || [llength $insertion] != [llength $spread]} {
    stop "cannot read the latency report of clock $clock"
  }
  foreach {name values} [list insertion $insertion spread $spread] {
    set worst [tcl::mathfunc::max {*}$values]
    set limit [dict get $limits $name]
    set line [format "%s %s %.1f ps, target at most %d ps" $clock $name $worst $limit]
    if {$worst > $limit} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "ok   $line"
    }
  }
}
if {$failures} {
  puts "report_clocks $level: $failures failures"
  exit 1
}
puts "report_clocks $level: pass"

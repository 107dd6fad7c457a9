# Slow and fast corners, for the stages from the clock tree on

# Each corner reads its own cell views and the macros' views of that corner.
# The SRAM model has a typical view only, which both corners share under the
# derates of the constraints.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(${name}_MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_corners {odb} {
  read_corner_libraries
  read_db $odb
  read_constraints
}

# Port budgets on the stage's wires
# The constraints pick the register nearest the mean clock arrival as the
# budgets' reference when they are read. Read on a tree without wires, that
# register sat up to 7 ps off the wired mean. A level that sets
# port_budgets_on_wires reads them again once its wires are estimated or
# extracted, and estimates its global routes by the extraction rules where
# the router's hooks allow it.
proc port_budgets_on_wires {} {
  expr {[info exists ::port_budgets_on_wires] && $::port_budgets_on_wires}
}

proc read_port_budgets {} {
  if {![port_budgets_on_wires]} return
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc extraction_estimates {} {}

proc estimate_as_extracted {} {
  if {[port_budgets_on_wires]} {
    extraction_estimates
  }
}

# Extracted wires for the timer, read once for each corner
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Options that the router may add to the tree builder's, from its hooks
proc clock_tree_options {max_skew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Setup and hold at each corner
proc corner_summary {} {
  set lines {}
  foreach corner {slow fast} {
    foreach {label kind} {setup max hold min} {
      lappend lines [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $label \
        [worst_slack -$kind -corner $corner] [total_negative_slack -$kind -corner $corner]]
    }
  }
  return $lines
}

# Insertion delay and skew at each corner, into a file
proc report_clock_tree {file} {
  set channel [open $file w]
  close $channel
  foreach corner {slow fast} {
    set channel [open $file a]
    puts $channel "Corner: $corner"
    close $channel
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
}

# Clock arrival at some pins at each corner, early and late, into a file
proc report_pin_arrivals {pins file} {
  set channel [open $file a]
  foreach corner {slow fast} {
    foreach pin [get_pins $pins] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
      puts $channel [format "%s %s: clock arrives %s to %s ps" $corner [get_full_name $pin] $early $late]
    }
  }
  close $channel
}

# Summary, worst paths, clock tree and limits of both corners, into a file
proc report_corner_timing {file} {
  report_clock_tree $file
  set channel [open $file a]
  foreach line [corner_summary] {
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner slow -group_path_count 2 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# ECO revision of a routed level: the raised hold margin and the tighter data
# transition limit, repaired on the base database

source flow/common/setup.tcl
source flow/common/corners.tcl
set design $::env(DESIGN)
set base_dir $::env(BASE_DIR)
source flow/$design/settings.tcl
source flow/$design/closure_settings.tcl
source flow/$design/eco_settings.tcl
set ::clock_tree_built 1
load_corners $base_dir/6_final.odb
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
set block [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set summary $level_dir/reports/eco_changes.txt
set channel [open $summary w]
close $channel

proc record {label} {
  set channel [open $::summary a]
  foreach line [concat [corner_summary] [list "[sta::max_slew_violation_count] slew violations"]] {
    puts "$label: $line"
    puts $channel "$label: $line"
  }
  close $channel
}

proc remove_fill {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::filler_cells} {
      odb::dbInst_destroy $inst
    }
  }
}

# Repair on the extracted wires, with the edited nets routed again. The
# router's hooks replace this with a loop of their own, which is what the
# build runs; this plain sequence has not been run here.
proc repair_routed {} {
  extract_wires $::level_dir/reports/eco_route.spef
  global_route -start_incremental
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_timing -hold -hold_margin $::eco_hold_margin
  legalize_changed
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

# Unchanged cells are locked while the detailed placer runs, so that only
# new and resized cells move.
proc legalize_changed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $::base_master $name]} continue
    if {[dict get $::base_master $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Base figures and cells, fill aside
record base
report_check_types -max_slew -violators > $level_dir/reports/eco_base_slew.rpt
remove_fill
set base_master [dict create]
set base_place [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set base_master [$inst getName] [[$inst getMaster] getName]
    dict set base_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set base_count [dict size $base_master]
puts "eco: $base_count cells in the base, fill removed"

# Repair
# Registers keep their masters, so that the clock tree's sinks stay as
# built. A first attempt repaired on global routes and routed every net
# again: the routes read slew worse than extraction (1,000 misses against
# 439 in the lane, 1,061 against 367 at the top), and the repair changed
# 17.8% of the top's cells, where 5% may change.
set_dont_touch [all_registers]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $::env(ROUTE_THREADS)
global_route
repair_routed

# Fill and the last routing
legalize_changed
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
set drc_report $level_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set channel [open $drc_report]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $drc_count routing violations"

# Changed cells against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master in $filler_cells} continue
  set name [$inst getName]
  if {![dict exists $base_master $name]} {
    incr added
  } elseif {[dict get $base_master $name] ne $master} {
    incr resized
  } elseif {[dict get $base_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
dict for {name master} $base_master {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_pct [expr {100.0 * ($added + $resized) / $base_count}]
set line [format "eco: %d added, %d resized, %d removed, %d moved unchanged, %.2f%% of %d base cells changed" \
  $added $resized $removed $moved $changed_pct $base_count]
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
if {$changed_pct > $eco_changed_limit} {
  error "eco: [expr {$added + $resized}] cells changed, over $eco_changed_limit% of the base"
}

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Figures after the ECO, on extracted wires
extract_wires $level_dir/6_final.spef
record eco
report_corner_timing $level_dir/reports/final_timing.txt
if {[info exists block_clock_pins]} {
  report_pin_arrivals $block_clock_pins $level_dir/reports/final_timing.txt
}

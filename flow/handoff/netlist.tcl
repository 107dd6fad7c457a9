# Routed netlists of a level, with and without its physical cells

read_db $::env(LEVEL_DIR)/6_final.odb
set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

# Physical cells
# Fill, taps, decaps and the like are the masters without a signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr placed
  }
}
if {$placed == 0} {
  error "netlist: no physical cells in $design, so the two netlists would be the same"
}
puts "netlist: $placed physical cells of [llength $physical] masters left out of the logical netlist"

# The physical netlist carries the supply connections, which are all that
# its fill and tap cells have.
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
write_verilog -remove_cells $physical $handoff_dir/$design.v

# Read-back of a level's handoff LEF and Liberty

set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)
set corners {slow typical fast}

read_lef $::env(TECH_LEF)
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check: $design.lef holds no macro $design"
}

# Pins of the abstract
set signal_pins {}
set supplies {}
foreach pin [$master getMTerms] {
  set type [$pin getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies $type
  } else {
    lappend signal_pins [$pin getName]
  }
  if {[llength [$pin getMPins]] == 0} {
    error "check: pin [$pin getName] of $design.lef has no shape"
  }
}
if {"POWER" ni $supplies || "GROUND" ni $supplies} {
  error "check: $design.lef lacks a power or ground pin"
}
if {[llength [$master getObstructions]] == 0} {
  error "check: $design.lef has no obstruction"
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "check: %s.lef, %.3f x %.3f um, %d signal pins, %d supply pins, %d obstructions" $design \
  [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}] \
  [llength $signal_pins] [llength $supplies] [llength [$master getObstructions]]]

# Timing views
# Every signal pin of the abstract must be a port of each corner's cell.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $handoff_dir/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "check: ${design}_$corner.lib holds no cell $design"
  }
  set missing 0
  foreach name $signal_pins {
    if {[llength [get_lib_pins -quiet ${design}_$corner/$design/[string map {[ \\[ ] \\]} $name]]] == 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "check: $missing pins of $design.lef are not in ${design}_$corner.lib"
  }
  puts "check: ${design}_$corner.lib, cell $design with every pin of the abstract"
}

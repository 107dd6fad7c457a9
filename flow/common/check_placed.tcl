# Placed level: legal macros, supplies, placement and constraints

source flow/common/setup.tcl
load_stage $level_dir/3_place.odb

set block [ord::get_db_block]
set faults 0

proc fault {message} {
  puts "fault: $message"
  incr ::faults
}

# Macros inside the die, on the manufacturing grid and apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name reaches outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# Supply pins on their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {!$loose} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr loose
    }
  }
}
if {$loose > 1} {
  fault "[expr {$loose - 1}] more supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Legal cells and timed endpoints
check_placement
check_setup -unconstrained_endpoints -no_clock

if {$faults} {
  error "check_placed: $faults faults"
}
puts "check_placed: pass"

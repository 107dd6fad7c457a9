# Scan flip-flops in place of the plain ones

proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$vt"
}

# ASAP7's SDFHx<n> has the D, CLK and QN pins of DFFHQNx<n> plus SE and SI.
# The masters differ in pins, so each register is made again under its own
# name and rewired. SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      incr kept
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set wiring {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      lappend wiring $pin $net
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flip-flops swapped, $kept sequential cells without a scan twin kept"
}

# Area of the cells after the swap, for sizing the core before it
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne ""} {
      set master [$db findMaster $twin_name]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Libraries, constraints and helpers shared by the layout stages

set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

# The scan flip-flops, barred in synthesis, come in by the swap, and repair
# may size them.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
  unset_dont_use SDFH*
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Area of the union of rectangles {x0 y0 x1 y1}, by cells of their own grid
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Macros, by master
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Core area less the macros and their halos, in um2
proc free_core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [um [$core xMin]]
  set cy0 [um [$core yMin]]
  set cx1 [um [$core xMax]]
  set cy1 [um [$core yMax]]
  set rects {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0.0
    set bottom 0.0
    set right 0.0
    set top 0.0
    if {$halo ne "NULL"} {
      set left [um [$halo xMin]]
      set bottom [um [$halo yMin]]
      set right [um [$halo xMax]]
      set top [um [$halo yMax]]
    }
    set x0 [expr {max($cx0, [um [$box xMin]] - $left)}]
    set y0 [expr {max($cy0, [um [$box yMin]] - $bottom)}]
    set x1 [expr {min($cx1, [um [$box xMax]] + $right)}]
    set y1 [expr {min($cy1, [um [$box yMax]] + $top)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $rects]}
}

# Standard-cell area, in um2
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc report_utilization {} {
  set cells [cell_area]
  set free [free_core_area]
  puts [format "utilization %.1f%% (cells %.1f um2, core less macros and halos %.1f um2)" \
    [expr {100.0 * $cells / $free}] $cells $free]
}

# Settings of another level, as a dict, without touching this level's own
proc read_settings {file} {
  source $file
  set values {}
  foreach name [info locals] {
    if {$name ne "file" && $name ne "values"} {
      dict set values $name [set $name]
    }
  }
  return $values
}

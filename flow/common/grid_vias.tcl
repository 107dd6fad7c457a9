# Supply vias that end too close to a macro's signal pins
#
# A core strap that crosses a macro's pin edge gets vias onto the macro's own
# supply rails, which start 48 nm inside the edge. A via's landing there ends
# 39 nm from the signal pins beside it on the same track, under the deck's
# 40 nm end-to-end spacing on M4 (M4.S.2). This takes such vias out; the
# rails keep their vias under the other straps.

proc pin_boxes_on_layer {master_pattern layer_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq $layer_name} {
            set on_layer 1
          }
        }
      }
      if {!$on_layer} continue
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Removes each via of the nets whose shape on layer_name runs beside a pin
# box (overlapping in y) at less than min_gap_um in x. Returns the count.
proc remove_vias_near_pins {nets master_pattern layer_name min_gap_um} {
  set block [ord::get_db_block]
  set gap [dbu $min_gap_um]
  set pins [pin_boxes_on_layer $master_pattern $layer_name]
  set removed 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set close 0
        foreach shape [$sbox getViaBoxes] {
          if {[[$shape getTechLayer] getName] ne $layer_name} continue
          set x0 [$shape xMin]; set y0 [$shape yMin]
          set x1 [$shape xMax]; set y1 [$shape yMax]
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$y0 >= $py1 || $py0 >= $y1} continue
            set dx [expr {max($px0 - $x1, $x0 - $px1)}]
            if {$dx >= 0 && $dx < $gap} {
              set close 1
              break
            }
          }
          if {$close} break
        }
        if {$close} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  return $removed
}

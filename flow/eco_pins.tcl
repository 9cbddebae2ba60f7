# KEPT WIRES BEFORE AN INCREMENTAL ROUTE
# A router window takes in every pin that a kept wire ends on inside it, and stops (DRT-1231) when none of that pin's
# access points lies inside the window. A wire from an earlier route can end on a pin's M2 shape exactly on a gcell
# line, the edge of a window, with the pin's only access point in the gcell beside it: the repair's first
# incremental routes stopped so on u_bank1.history_bytes[53]/SI, whose wire ends at x = 128.820 um (gcell line 226)
# and whose access point is at x = 128.745 um. Before an incremental route, the wires of nets with such an end are
# removed. The test is on the pin's bounding box and layers, so it removes a few more than it must. With "count"
# the nets are only counted.
proc eco_unroute_grid_pins {{mode remove}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set on_x {}
  set on_y {}
  foreach x [$grid getGridX] { dict set on_x $x 1 }
  foreach y [$grid getGridY] { dict set on_y $y 1 }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $on_x $x] || [dict exists $on_y $y]} {
          lappend points [list $x $y $layer]
        }
      }
    }
    rename $decoder ""
    if {![llength $points]} continue
    foreach term [$net getITerms] {
      set box [$term getBBox]
      set layers {}
      foreach mpin [[$term getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL"} {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
      }
      foreach point $points {
        lassign $point x y layer
        if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict set nets [$net getName] $net
          break
        }
      }
      if {[dict exists $nets [$net getName]]} break
    }
  }
  if {$mode ne "count"} {
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $nets]
}

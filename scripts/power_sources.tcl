# BUMPS
# The chip feeds the block from a flip-chip bump array, VDD and VSS in a checkerboard, with a 16 um pad over each
# bump. The bump pitch is two M9 strap pitches (43.2 um) both ways, and each column sits over a VDD and VSS strap
# pair, so a bump feeds the one strap of its own net under its pad, at three points along it.
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set pad 16.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
      dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

set strap_x {}
foreach strap [dict get $straps VDD] {
  lassign $strap x0 y0 x1 y1
  lappend strap_x [expr {($x0 + $x1) / 2}]
}
set strap_x [lsort -real $strap_x]
set pitch [expr {2 * ([lindex $strap_x 1] - [lindex $strap_x 0])}]

set sources {VDD {} VSS {}}
set column 0
foreach x [lrange $strap_x 1 end] {
  if {[incr column] % 2 == 0} continue
  for {set row 0} {($row + 0.5) * $pitch < $die_y1} {incr row} {
    set net_name [expr {($row + $column / 2) % 2 ? "VSS" : "VDD"}]
    set y [expr {($row + 0.5) * $pitch}]
    set pad_x0 [expr {max(0.0, $x - $pad / 2)}]
    set pad_x1 [expr {min($die_x1, $x + $pad / 2)}]
    set pad_y0 [expr {max(0.0, $y - $pad / 2)}]
    set pad_y1 [expr {min($die_y1, $y + $pad / 2)}]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $pad_x0 || $x0 > $pad_x1} continue
      set strap_y0 [expr {max($y0, $pad_y0)}]
      set strap_y1 [expr {min($y1, $pad_y1)}]
      if {$strap_y1 <= $strap_y0} continue
      set center_x [expr {($x0 + $x1) / 2}]
      foreach fraction {0.1 0.5 0.9} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $center_x [expr {$strap_y0 + $fraction * ($strap_y1 - $strap_y0)}]]
      }
      incr fed
    }
    if {$fed != 1} {
      error [format "the %s bump at %.1f %.1f lies over %d M9 straps of its net" $net_name $x $y $fed]
    }
  }
}

set handle [open $::env(SOURCES_OUT) w]
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \["
  foreach point [dict get $sources $net_name] {
    puts $handle "  $point,"
  }
  puts $handle "\]"
}
close $handle

# BUMPS
# The chip feeds the block from a flip-chip bump array at 43.2 um both ways, VDD and VSS in a checkerboard, with a
# 16 um pad over each bump. A pad lands on every M9 strap of its own net whose centre line lies under it, and feeds
# each at three points along the pad.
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

# The bump array keeps its place when the grid changes: columns from 28.68 um and rows from 21.6 um off the die's
# lower left corner, VDD where column and row numbers add up to an even number.
set bump_pitch 43.2
set first_column 28.68
set first_row 21.6

set sources {VDD {} VSS {}}
for {set column 0} {$first_column + $column * $bump_pitch < $die_x1} {incr column} {
  for {set row 0} {$first_row + $row * $bump_pitch < $die_y1} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_column + $column * $bump_pitch}]
    set y [expr {$first_row + $row * $bump_pitch}]
    set pad_x0 [expr {max(0.0, $x - $pad / 2)}]
    set pad_x1 [expr {min($die_x1, $x + $pad / 2)}]
    set pad_y0 [expr {max(0.0, $y - $pad / 2)}]
    set pad_y1 [expr {min($die_y1, $y + $pad / 2)}]
    set fed 0
    foreach strap [lsort -real -index 0 [dict get $straps $net_name]] {
      lassign $strap x0 y0 x1 y1
      set center_x [expr {($x0 + $x1) / 2}]
      if {$center_x < $pad_x0 || $center_x > $pad_x1} continue
      set strap_y0 [expr {max($y0, $pad_y0)}]
      set strap_y1 [expr {min($y1, $pad_y1)}]
      if {$strap_y1 <= $strap_y0} continue
      foreach fraction {0.1 0.5 0.9} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $center_x [expr {$strap_y0 + $fraction * ($strap_y1 - $strap_y0)}]]
      }
      incr fed
    }
    if {!$fed} {
      error [format "the %s bump at %.1f %.1f lies over no M9 strap of its net" $net_name $x $y]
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

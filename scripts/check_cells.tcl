proc fail {message} {
  puts "CHECK_CELLS FAIL $message"
  exit 1
}

# DATABASE
if {![info exists ::env(FINAL)]} {
  fail "FINAL names no database"
}
set database $::env(FINAL).odb
if {![file isfile $database] || [file size $database] == 0} {
  fail "$database is missing or empty"
}
if {[catch {read_db $database} message]} {
  fail "$database does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# CELLS BY KIND
# Logic cells are every standard cell but taps, fill and decaps, which are spacers in the kit's LEF.
set flavors {L 0 R 0 SL 0}
set counts {logic 0 tap 0 fill 0}
set areas {logic 0.0 tap 0.0 fill 0.0 macro 0.0}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -- [$master getType] {
    BLOCK {
      dict incr macros $name
      set kind macro
    }
    CORE_WELLTAP {
      set kind tap
    }
    CORE_SPACER {
      set kind fill
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        fail "[$inst getName] is a $name, which has no threshold flavour"
      }
      dict incr flavors $flavor
      set kind logic
    }
    default {
      fail "[$inst getName] is a $name of type [$master getType], which no count covers"
    }
  }
  if {$kind ne "macro"} {
    dict incr counts $kind
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
}
set logic [dict get $counts logic]
if {$logic == 0} {
  fail "$database has no logic cells"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_height <= 0 || $core_width <= 0} {
  fail "the core is empty"
}
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$core_width / $core_height}]

# JUDGEMENT
# The core is sized for 46% at the floorplan, and the tree and repair add a few points. The band is the one that
# the placed design is held to.
set slvt_limit 35.0
set utilization_low 45.0
set utilization_high 52.0
set macro_count 20
set failures {}

set slvt_share [expr {100.0 * [dict get $flavors SL] / $logic}]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
}
set occupied [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $occupied / $core_area}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend failures [format "utilization %.1f%% outside %.0f%% to %.0f%%" \
    $utilization $utilization_low $utilization_high]
}
if {abs($ratio - 2.0) > 0.01} {
  lappend failures [format "core %.2f x %.2f um is not 2:1 with the wide side north and south" $core_width $core_height]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] ||
    [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  lappend failures "the core leaves the die"
}
set macros_found [tcl::mathop::+ 0 {*}[dict values $macros]]
if {$macros_found != $macro_count} {
  lappend failures "$macros_found macros, not $macro_count"
}

# REPORT
puts "\nCells of $database"
puts "Logic cells leave out taps, fill and decaps. Utilization counts logic cells, taps and macros over the core.\n"
puts [format "%-24s %22s  %s" item measured target]
puts [format "%-24s %22d  %s" "logic cells" $logic "about 50,000, an estimate"]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  set count [dict get $flavors $flavor]
  puts [string trimright [format "%-24s %14d %6.1f%%  %s" "  $label ($flavor)" $count [expr {100.0 * $count / $logic}] \
    [expr {$flavor eq "SL" ? [format "at most %.0f%%" $slvt_limit] : ""}]]]
}
puts [format "%-24s %22d" "taps" [dict get $counts tap]]
puts [format "%-24s %22d  %s" "fill and decaps" [dict get $counts fill] "left out"]
puts [format "%-24s %22d  %s" "macros" $macros_found $macro_count]
dict for {master count} $macros {
  puts [format "%-24s %22d" "  $master" $count]
}
puts [format "%-24s %22s" "die (um)" [format "%.2f x %.2f" $die_width $die_height]]
puts [format "%-24s %22s  %s" "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
  "2:1, wide side north and south"]
puts [format "%-24s %22.1f" "core area (um2)" $core_area]
puts [format "%-24s %22.1f" "  logic cells (um2)" [dict get $areas logic]]
puts [format "%-24s %22.1f" "  taps (um2)" [dict get $areas tap]]
puts [format "%-24s %22.1f" "  macros (um2)" [dict get $areas macro]]
puts [format "%-24s %21.1f%%  %s" "utilization" $utilization \
  [format "%.0f%% to %.0f%%" $utilization_low $utilization_high]]
puts ""

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CHECK_CELLS PASS"

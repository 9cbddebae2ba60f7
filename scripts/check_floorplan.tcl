# INPUTS
# CHECK_DESIGN names an .odb or a .def, and CHECK_STAGE tells a floorplan from a placed design.
set design_file $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  puts "FAIL stage: CHECK_STAGE must be floorplan or placed, not '$stage'"
  exit 1
}

# An item with any fault fails, and so does one that cannot be judged. Any failure ends with exit status 1.
set failures 0
proc judge {item faults} {
  global failures
  if {[llength $faults]} {
    puts "FAIL $item"
    foreach fault [lrange $faults 0 19] {
      puts "     $fault"
    }
    if {[llength $faults] > 20} {
      puts "     ... [expr {[llength $faults] - 20}] more"
    }
    incr failures
  } else {
    puts "PASS $item"
  }
}

# READ
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
if {[file extension $design_file] eq ".def"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $lef_dir/$master.lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# OUTLINE
set faults {}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) > 0.01} {
  lappend faults [format "core is %.2f x %.2f um, a ratio of %.3f" $core_width $core_height $ratio]
}
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
if {abs($die_x1 - $die_x0 - 257.58) > 0.001 || abs($die_y1 - $die_y0 - 129.87) > 0.001} {
  lappend faults [format "die is %.2f x %.2f um, not the 257.58 x 129.87 um outline fixed at RTL freeze" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
}
judge "outline 2:1 and as fixed at RTL freeze, wide side north and south" $faults

# UTILIZATION
# Cells, taps and macros over the core. The outline was sized for 46% at RTL freeze (46.6% with taps) and is
# fixed since, so the RTL changes after the freeze start the floorplan a little higher. Placement may add a few
# points of repair.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set faults {}
if {$cells == 0} {
  lappend faults "no standard cells, so the utilization cannot be judged"
} elseif {$stage eq "floorplan" && ($utilization < 45.0 || $utilization > 48.0)} {
  lappend faults [format "utilization %.1f%%, outside 45%% to 48%% at the floorplan" $utilization]
} elseif {$stage eq "placed" && ($utilization < 45.0 || $utilization > 52.0)} {
  lappend faults [format "utilization %.1f%%, outside 45%% to 52%% after repair" $utilization]
}
judge [format "utilization %.1f%%" $utilization] $faults

# MACROS
# Each macro's unit comes from its master and instance name, as in the floorplan script, and has a set
# orientation and band.
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  regexp {(\d+)} $name -> index
  switch -glob -- "$master $name" {
    "fakeregfile_128x64 *u_bank*byte*" { set unit byte; set expected MY; set band middle }
    "fakeregfile_128x64 *u_bank*" { set unit packet; set expected R0; set band middle }
    "fakeregfile_128x64 *u_hist*" { set unit histogram; set expected [expr {$index % 2 ? "R0" : "MY"}]; set band south }
    "fakeregfile_64x64 *" { set unit status; set expected R0; set band north }
    "fakeram_256x64 *" { set unit snapshot; set expected R0; set band south }
    default { lappend faults "$name ($master) belongs to no unit"; continue }
  }
  lappend macros $inst
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ne $expected} {
    lappend faults "$name is [$inst getOrient], designed $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$band eq "north" && abs($y1 - $core_y1) > 1.0} {
    lappend faults "$name is not against the north edge"
  }
  if {$band eq "south" && abs($y0 - $core_y0) > 1.0} {
    lappend faults "$name is not against the south edge"
  }
  if {$unit eq "histogram" && $x1 > $core_x0 + $core_width / 2.0} {
    lappend faults "$name is not in the west half"
  }
}
if {[llength $macros] != 20} {
  lappend faults "found [llength $macros] macros, designed 20"
}
judge "macro orientations and bands" $faults

# Channels between macros, and between a macro and the core edge, are under 1 um or at least 14 um.
set faults {}
foreach first $macros {
  lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
  foreach gap [list [expr {$ax0 - $core_x0}] [expr {$ay0 - $core_y0}] [expr {$core_x1 - $ax1}] [expr {$core_y1 - $ay1}]] {
    if {$gap < -0.001} {
      lappend faults "[$first getName] leaves the core"
    } elseif {$gap >= 1.0 && $gap < 13.995} {
      lappend faults [format "%s is %.2f um from the core edge" [$first getName] $gap]
    }
  }
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend faults "[$first getName] overlaps [$second getName]"
    } elseif {($gap_y < 0 && $gap_x >= 1.0 && $gap_x < 13.995) || ($gap_x < 0 && $gap_y >= 1.0 && $gap_y < 13.995)} {
      lappend faults [format "%s and %s leave a channel of %.2f um" [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}]]
    }
  }
}
judge "macro channels under 1 um or at least 14 um" $faults

# KEEP-OUTS
# No row reaches within 2 um of a macro, and a soft blockage lies along each macro's pin edge.
set faults {}
set blockages [lmap blockage [$block getBlockages] {list [box_um [$blockage getBBox]] [$blockage isSoft]}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $x1 + 1.99 && $rx1 > $x0 - 1.99 && $ry0 < $y1 + 1.99 && $ry1 > $y0 - 1.99} {
      lappend faults "row [$row getName] runs within 2 um of [$inst getName]"
      break
    }
  }
  set pin_edge [expr {[$inst getOrient] in {MY R180} ? $x1 : $x0}]
  set found 0
  foreach entry $blockages {
    lassign [lindex $entry 0] bx0 by0 bx1 by1
    if {[lindex $entry 1] && (abs($bx0 - $pin_edge) < 0.01 || abs($bx1 - $pin_edge) < 0.01) && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "[$inst getName] has no soft blockage along its pin edge"
  }
}
judge "keep-outs around macros" $faults

# PINS
# Each port inside the die and on the edge of the port table, ls_pulse in link order from the west end, each group over its quarter.
proc expected_edge {name} {
  switch -regexp -- $name {
    {^(ev|smp)\d} { return west }
    {^ls_pulse} { return north }
    {^mgmt_} { return east }
    {^(ts_|core_clk|core_rst_n|scan_|test_mode)} { return south }
  }
  return unknown
}
set faults {}
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set pulse_x {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set edge [expected_edge $name]
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] px0 py0 px1 py1
  set actual unknown
  if {abs($px0 - $die_x0) < 0.01} { set actual west }
  if {abs($px1 - $die_x1) < 0.01} { set actual east }
  if {abs($py1 - $die_y1) < 0.01} { set actual north }
  if {abs($py0 - $die_y0) < 0.01} { set actual south }
  if {$px0 < $die_x0 - 0.001 || $py0 < $die_y0 - 0.001 || $px1 > $die_x1 + 0.001 || $py1 > $die_y1 + 0.001} {
    lappend faults [format "%s lies outside the die, at %.3f %.3f" $name $px0 $py0]
  }
  if {$edge eq "unknown"} {
    lappend faults "$name is not in the port table"
  } elseif {$actual ne $edge} {
    lappend faults "$name is on the $actual edge, designed $edge"
  }
  if {[regexp {^ls_pulse\[(\d+)\]$} $name -> bit]} {
    lappend pulse_x [list $bit [expr {($px0 + $px1) / 2.0}]]
  }
}
set previous -1.0
foreach entry [lsort -integer -index 0 $pulse_x] {
  lassign $entry bit x
  set group [expr {$bit / 96}]
  if {$x <= $previous} {
    lappend faults "ls_pulse\[$bit\] is out of link order"
  }
  if {$x < $core_x0 + $group * $core_width / 4.0 - 0.5 || $x > $core_x0 + ($group + 1) * $core_width / 4.0 + 0.5} {
    lappend faults "ls_pulse\[$bit\] is outside the span of group $group"
  }
  set previous $x
}
if {[llength $pulse_x] != 384} {
  lappend faults "found [llength $pulse_x] ls_pulse pins, expected 384"
}
judge "pins on their edges" $faults

# ROUTING LAYERS
# The flow's routing layers and the design's own setting stay within M1 to M7, and no signal pin lies above M7.
set faults {}
set settings {}
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      lappend settings $arguments
    }
  }
  close $handle
}
if {![llength $settings]} {
  lappend faults "no flow script sets the routing layers"
}
foreach arguments $settings {
  foreach {option range} $arguments {
    if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $bottom < 1 || $top > 7} {
      lappend faults "set_routing_layers $option $range goes beyond M1 to M7"
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] ni {POWER GROUND} && [scan $layer M%d level] == 1 && $level > 7} {
        lappend faults "[$port getName] has a pin on $layer"
      }
    }
  }
}
set top [$block getMaxRoutingLayer]
if {$top > 7} {
  lappend faults "the design routes signals up to level $top"
}
judge "signal routing on M1 to M7" $faults

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops to scan_out[k], buffers allowed in between. Every
# scan flop is on exactly one chain, chains 0 to 6 shift on core_clk and chain 7 on ts_clk, and every SE comes
# from scan_en.
proc through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend loads $term
      }
    }
    foreach port [$current getBTerms] {
      lappend loads $port
    }
  }
  return $loads
}
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set stitched [llength [lmap inst $scan_flops {expr {[[$inst findITerm SI] getNet] ne "NULL" ? $inst : [continue]}}]]
set faults {}
if {$stage eq "floorplan" && $stitched == 0} {
  puts "PASS scan chains: not stitched before placement"
} else {
  if {![llength $scan_flops]} {
    lappend faults "no scan flops"
  }
  set on_chain {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    while {!$ended} {
      set next {}
      foreach load [through_buffers $net] {
        if {[string match "*dbBTerm*" $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$ended} break
      if {[llength $next] != 1} {
        lappend faults "chain $chain branches or breaks after $length flops"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend faults "chain $chain loops back at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      dict set clocks [source_port [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    set expected [expr {$chain == 7 ? "ts_clk" : "core_clk"}]
    if {[dict keys $clocks] ne [list $expected]} {
      lappend faults "chain $chain is clocked by [dict keys $clocks], designed $expected only"
    }
    puts "     chain $chain: $length flops on [dict keys $clocks]"
  }
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend faults "[$inst getName] is on no chain"
    }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      lappend faults "SE of [$inst getName] does not come from scan_en"
    }
  }
  judge "scan chains" $faults
}

if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures items)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"

source [file dirname [info script]]/openroad.tcl

load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# PLACEMENT FOR STITCHING
# A quick wirelength-driven placement gives each flop a location. The placement stage places again with timing.
global_placement -density 0.6

# CLOCK DOMAINS
# Follow each register's clock pin back through clock gates and buffers to its clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_flops {core_clk {} ts_clk {}}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk ts_clk}} {
      error "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
    }
    dict lappend scan_flops $clock $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend unscanned $inst
  }
}

# Registers that capture from the other clock must not end a chain, because scan_out would then carry a
# synchronizer's first stage.
set crossing_ends {}
foreach {from to} {ts_clk core_clk core_clk ts_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set crossing_ends [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# CHAIN ORDER
# Core flops are cut into seven stripes of equal count from west to east. Each chain runs up the west half of its
# stripe and back down the east half, in rows of 5 um, so both of its ends are near the south edge.
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc serpentine {insts upward} {
  set rows {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    dict lappend rows [expr {int($y / 5.0)}] [list $x $inst]
  }
  set ordered {}
  set row_keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_keys [lreverse $row_keys]
  }
  set eastward 1
  foreach key $row_keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $ordered
}
proc loop_order {insts} {
  set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [inst_xy $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

set core_flops [lsort -real -index 0 [lmap inst [dict get $scan_flops core_clk] {list [lindex [inst_xy $inst] 0] $inst}]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  dict set chains $chain [loop_order [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]]
}
dict set chains 7 [loop_order [dict get $scan_flops ts_clk]]

# STITCH
# SDFH has only QN, so every stage inverts the data that it passes on. A buffer drives each scan_out port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set tail [llength $flops]
  while {[incr tail -1] >= 0 && [dict exists $crossing_ends [[lindex $flops $tail] getName]]} {}
  if {$tail < 0} {
    error "every flop of scan chain $chain captures from the other clock"
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]
  dict set chains $chain $flops

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach term [$port_net getITerms] {
    if {![$term isOutputSignal]} continue
    set old_driver [$term getInst]
    $term disconnect
    if {[llength [lmap other [$old_driver getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]] == 0} {
      odb::dbInst_destroy $old_driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [inst_xy [lindex $flops end]] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}
global_connect

# Tie cells whose last load went with the old scan_out drivers are removed as well.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}

# CHAIN REPORT
# One line a flop in shift order from scan_in, with the number of inversions between scan_in and its SI pin
# taken modulo 2, which the shift simulation needs. Names lose the escapes that the database keeps.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
set report [open $report_dir/3_scan_chains.txt w]
dict for {chain flops} $chains {
  set clock [expr {$chain == 7 ? "ts_clk" : "core_clk"}]
  puts $report "chain $chain clock $clock length [llength $flops] scan_out_inverted [expr {[llength $flops] % 2}]"
  set position 0
  foreach inst $flops {
    puts $report "  $position [plain_name $inst] [expr {$position % 2}]"
    incr position
  }
}
puts $report "crossing_registers [dict size $crossing_ends] (none ends a chain)"
puts $report "kept_out [llength $unscanned]"
foreach inst $unscanned {
  puts $report "  [plain_name $inst] [[$inst getMaster] getName]"
}
close $report

# CHECKS
estimate_parasitics -placement
check_constraints
check_macros
check_supplies 0

write_db $build_dir/3_scan.odb

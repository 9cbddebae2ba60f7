source [file dirname [info script]]/openroad.tcl

load_stage $build_dir/4_place.odb
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts the macros on a tree of their own, clocked well ahead of their registers. Their clock pins
# are taken off before the tree and joined to a leaf of their own gate's register tree once it is balanced.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $term [$term getNet]
      $term disconnect
    }
  }
}

# CLOCK TREE
# Clusters are held to 20 sinks within 50 um. Left to the buffers' load limit, a gated branch with few, spread
# registers got leaves 100 um across, whose clock pins missed the slew limit once routed.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 50 -sink_clustering_size 20

repair_clock_nets
detailed_placement
estimate_parasitics -placement

# SKEW AS BUILT
proc write_skew {handle title} {
  puts $handle "\n$title"
  set latencies [::clock_arrival::latencies]
  foreach corner {slow fast} {
    puts $handle [format "%-6s %-9s %6s %6s %6s %6s" corner clock sinks min max spread]
    foreach clock {core_clk ts_clk} {
      foreach kind {registers macros} {
        set times {}
        dict for {pin corners} [dict get $latencies $clock] {
          set is_macro [expr {[[[$pin instance] cell] name] in $::macro_masters}]
          if {$is_macro == ($kind eq "macros") && [dict exists $corners $corner]} {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
          }
        }
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $handle [format "%-6s %-9s %6d %6.1f %6.1f %6.1f %s" $corner $clock [llength $times] $low $high [expr {$high - $low}] $kind]
      }
    }
  }
}

file mkdir $report_dir
set report $report_dir/5_cts.txt
set handle [open $report w]
write_skew $handle "clock arrival at the sinks as built, ps"

# GATED BRANCHES
# The tree builder balances gated branches against the ungated registers only coarsely. Each gate whose own
# registers (those with no further gate between) arrive early on average gets delay buffers at its output, level by
# level from the root, until that mean is within half a buffer of the ungated registers' mean at the slow corner. A
# gate with no registers of its own is judged by all the registers below it. A first buffer after a gate can speed
# its branch up, since the gate then drives one input instead of its whole net, so each round measures again. Late
# branches are left alone, so that the insertion delay does not grow.
proc clock_pin_net {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst findITerm [lindex [split [sta::get_full_name $pin] /] end]] getNet]
}

proc gate_arrivals {} {
  set own {}
  set below {}
  set levels {}
  set ungated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] core_clk] {
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    set net [clock_pin_net $pin]
    set gates {}
    while {[set driver [net_driver $net]] ne ""} {
      set driver_inst [$driver getInst]
      if {[string match ICG* [[$driver_inst getMaster] getName]]} {
        lappend gates $driver_inst
        set net [[$driver_inst findITerm CLK] getNet]
      } else {
        set net [[$driver_inst findITerm A] getNet]
      }
    }
    if {![llength $gates]} {
      lappend ungated $arrival
      continue
    }
    dict lappend own [lindex $gates 0] $arrival
    set level [llength $gates]
    foreach gate $gates {
      dict lappend below $gate $arrival
      dict set levels $gate $level
      incr level -1
    }
  }
  set means {}
  dict for {gate level} $levels {
    set arrivals [expr {[dict exists $own $gate] ? [dict get $own $gate] : [dict get $below $gate]}]
    dict set means $gate [list $level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] $means]
}

set delay_buffer BUFx4_ASAP7_75t_L
set buffer_delay 20.0
foreach level {1 2 3} {
  for {set round 0} {$round < 4} {incr round} {
    lassign [gate_arrivals] target means
    set inserted 0
    dict for {gate entry} $means {
      lassign $entry gate_level mean
      if {$gate_level != $level || $target - $mean < $buffer_delay / 2} continue
      set count [expr {max(1, int(round(($target - $mean) / $buffer_delay)))}]
      for {set i 0} {$i < $count} {incr i} {
        set net [[$gate findITerm GCLK] getNet]
        insert_buffer -buffer_cell $delay_buffer -net [$net getName] -buffer_name clock_delay_
      }
      incr inserted $count
      puts "[$gate getName] level $level round $round mean [format %.1f $mean] ps against [format %.1f $target] ps: $count delay buffers"
    }
    estimate_parasitics -placement
    if {!$inserted} break
  }
}
# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside a leaf buffer of its gate's register tree, driven from the same net, so
# that the macro's pin load does not slow that leaf's registers. Of the leaves within 30 um of the macro, the one
# whose registers arrive nearest the ungated mean is taken.
proc clock_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[clock_leaves $output]
      }
    } elseif {[string match ICG* [$master getName]]} {
      continue
    } else {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

set leaf_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] core_clk] {
  dict set leaf_arrivals [[clock_pin_net $pin] getName] [sta::time_sta_ui [dict get $corners slow]]
}
set reach [ord::microns_to_dbu 30]
foreach {term net} $macro_clocks {
  lassign [$term getAvgXY] found x y
  set best ""
  set nearest ""
  foreach leaf [clock_leaves $net] {
    if {![dict exists $leaf_arrivals [$leaf getName]]} continue
    lassign [[net_driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set offset [expr {abs([dict get $leaf_arrivals [$leaf getName]] - $target)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {$distance <= $reach && ($best eq "" || $offset < $best_offset)} {
      set best $leaf
      set best_offset $offset
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
    set best_distance $nearest_distance
  }
  set macro [$term getInst]
  if {![info exists macro_nets($macro)]} {
    set leaf_buffer [[net_driver $best] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_macro_[[$macro getMaster] getName]_[llength [array names macro_nets]]]
    set macro_nets($macro) [odb::dbNet_create $block [$buffer getName]_clock]
    $macro_nets($macro) setSigType CLOCK
    set input [expr {[string match BUF* [[$leaf_buffer getMaster] getName]] ? [[$leaf_buffer findITerm A] getNet] : $best}]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $macro_nets($macro)
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "[$macro getName] takes [$buffer getName] beside [$leaf_buffer getName], [ord::dbu_to_microns $best_distance] um away"
  }
  $term connect $macro_nets($macro)
}

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Sourced again once the tree is final, so that the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

write_skew $handle "clock arrival at the sinks with the gated branches balanced, ps"
close $handle

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100

# The platform's dont-use list bars the HB delay cells with every *xp* cell, and hold repair needs them.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
# Hold is repaired 10 ps past the SDC's 8 ps of uncertainty to cover the move from placement estimates to
# extracted routes, which the clock nets' detours and the legalization of the new buffers shift.
repair_timing -hold -hold_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_macros
check_supplies 1

write_db $build_dir/5_cts.odb

# REPORTS
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f" [get_property $path slack]]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set logic_cells 0
set clock_buffers 0
set hold_cells 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
    incr logic_cells
  }
  if {[regexp {^(clkbuf|delaybuf|clock_delay)} [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match HB* [$master getName]]} {
    incr hold_cells
  }
}

set handle [open $report a]
puts $handle [format "\nutilization %.1f %% (cells, taps and macros over %.0f um2 of core)" [expr {100.0 * $cell_area / $core_area}] $core_area]
puts $handle "setup worst slack slow [worst_slack max slow] ps"
puts $handle "setup total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $handle "hold worst slack fast [worst_slack min fast] ps"
puts $handle "hold worst slack slow [worst_slack min slow] ps"
puts $handle "cells $logic_cells"
puts $handle "clock buffers $clock_buffers"
puts $handle "HB delay cells $hold_cells"
dict for {flavor count} $flavors {
  puts $handle [format "flavor %-2s %6d %5.1f %%" $flavor $count [expr {100.0 * $count / $logic_cells}]]
}
write_skew $handle "clock arrival at the sinks after repair, ps"
close $handle

report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -setup -scenes fast -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_clock_latency -scenes slow -digits 1 >> $report
report_clock_latency -scenes fast -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report

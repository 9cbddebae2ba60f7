source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/eco_edit.tcl
source [file dirname [info script]]/eco_pins.tcl
source [file dirname [info script]]/eco_clock.tcl
source [file dirname [info script]]/eco_ndr.tcl
source [file dirname [info script]]/eco_transplant.tcl

# TOUCH-UP ON THE ROUTED REPAIR
# The repaired placement, routed in full, is timed on its own extraction. Setup, hold and slew misses left by the
# route are repaired with small margins, and only the nets on the changed cells are routed again. The clock tree
# keeps its cells and nets; a leaf buffer whose clock pins are over the slew target moves among its pins. TOUCH_BASE is the routed database, with its extraction beside it; TOUCH_OUT the stem of the
# views written. With TOUCH_PLAN_ONLY set the script stops before placing anything.
set start [clock seconds]
set base $::env(TOUCH_BASE)
set out $::env(TOUCH_OUT)
read_db $base
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]

# SETTINGS
# Setup and hold are repaired past the SDC's uncertainty by these margins in ps. The hold repair keeps the setup
# margin: without it, the first corrected plan on 8_eco ended its setup repair at +5.3 ps and its hold buffers
# took the worst path back to 0.0 ps, leaving nothing for the route.
set setup_margin 15
set hold_margin 5
# A leaf buffer moves when one of its clock pins is over this slew at the slow corner, the limit at the typical
# corner. On 8_eco's extraction a target of 50 ps moved six leaf buffers, the registers of the moved leaves came
# to the front of the tree (core_clk spread 105.1 to 112.6 ps) and hold at the slow corner fell to -46 ps.
set clock_slew_target 60.0
# Slew is repaired this many percent under the limit: the repair judges a net by its driver, and the wire's
# resistance raised the far pins of a BUFx2's net from 248 to 373 ps on the first touched-up route. Stopped before
# placement on 8_eco, margins of 0, 20 and 30% left 17, 2 and 0 pins over the limit.
set slew_margin 30

set_parasitic_layers
# The placement estimate goes in first, so that every net the repair changes is estimated again from the
# placement; the extraction read over it times every other net. Without it a changed net kept its extracted
# capacitance but lost the resistance to any pin the network does not name.
estimate_parasitics -placement
read_spef -corner slow [file rootname $base].spef
read_spef -corner fast [file rootname $base].spef
set ::clock_tree_built 1
read_flow_constraints

set report $report_dir/[file tail $out]_touch.txt
proc report_slack {title} {
  global report
  set handle [open $report a]
  puts $handle $title
  foreach {delay corner} {max slow max fast min fast min slow} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $handle [format "%s worst slack %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
  close $handle
}
file delete $report
report_slack "routed, before touch-up"

# CLOCK LEAVES
# A leaf buffer that stands away from its registers drives a long leaf net, which the global router lays on the
# signal layers (its clock layer range holds only for the nets above the leaves): on 9_touch's first version, 14
# clock pins of one leaf read 137 ps at the typical corner behind a BUFx12 on the other side of a packet macro.
# Such a buffer moves to the centre of its pins, so that the long wire is the parent net's, on the clock layers,
# and its level in the tree is unchanged. Both nets are estimated from the placement until the route.
proc touch_center_slow_leaves {slew_target} {
  set block [ord::get_db_block]
  set moved {}
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set slow 0
    set worst 0.0
    set sx 0
    set sy 0
    set n 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [$term getAvgXY] found x y
      incr sx $x
      incr sy $y
      incr n
      if {![eco_is_register [$term getInst]]} continue
      set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
      if {$slew > $slew_target} {
        incr slow
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {!$slow} continue
    set master [$buffer getMaster]
    set x [expr {$sx / $n - [$master getWidth] / 2}]
    set y [expr {$sy / $n - [$master getHeight] / 2}]
    lassign [$buffer getLocation] x0 y0
    puts [format "clock leaf %s: %d pins over %.1f ps (worst %.1f ps), %s moved %.1f um" [$net getName] $slow \
      $slew_target $worst [$buffer getName] [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
    set parent [[$buffer findITerm A] getNet]
    eco_unroute_net $net
    eco_unroute_net $parent
    $buffer setLocation $x $y
    lappend moved $buffer
    lappend nets [$net getName] [$parent getName]
  }
  return [list [llength $moved] [lsort -unique $nets]]
}
set snapshot [eco_snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
lassign [touch_center_slow_leaves $clock_slew_target] moved_leaves leaf_nets
if {$moved_leaves} {
  # Reading an extraction drops the placement estimate of every net it does not name, so the moved leaves' nets
  # would be timed with no wire. Their estimates are appended to the rest of the extraction in its units, as the
  # ECO levels do (eco_estimate_changed_nets in flow/eco_transplant.tcl), and the result is read alone.
  set kept_spef $build_dir/[file tail $out]_kept.spef
  if {[eco_spef_without [file rootname $base].spef $kept_spef $leaf_nets] != [llength $leaf_nets]} {
    error "the extraction lacks some of the nets [join $leaf_nets {, }]"
  }
  set estimate [file rootname $kept_spef]_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  set estimated [eco_spef_append [file rootname $estimate]_slow.spef $kept_spef $leaf_nets]
  if {$estimated != [llength $leaf_nets]} {
    error "$estimated of the [llength $leaf_nets] moved leaf nets have a placement estimate"
  }
  # Coupling capacitors to the nets left out warn once each.
  suppress_message STA 1650
  read_spef -corner slow $kept_spef
  read_spef -corner fast $kept_spef
  unsuppress_message STA 1650
  file delete $kept_spef [file rootname $estimate]_slow.spef [file rootname $estimate]_fast.spef
  read_flow_constraints
}
set handle [open $report a]
puts $handle "clock: $moved_leaves leaf buffers moved; core_clk arrival at the slow corner in ps: [eco_clock_spread]"
close $handle
report_slack "after the clock leaves, before repair"

# REPAIR
repair_design -slew_margin $slew_margin
# Removing a buffer merges two nets' global routes, which this session does not have. A pin swap or a clone moves
# a net to a pin that the extraction's network does not name, so neither is used.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# Hold buffers serve the hold repair only: as wire repeaters in the slew repair their own output slew was 351 ps.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set changed [eco_changed $snapshot]
set counts [eco_change_counts $snapshot $changed]
report_slack "after touch-up repair, before placement (changed nets estimated from the placement)"
utl::redirectStringBegin
report_parasitic_annotation
set annotation [utl::redirectStringEnd]
utl::redirectStringBegin
report_check_types -max_slew -violators
set slews [utl::redirectStringEnd]
set handle [open $report a]
puts $handle [string trim $annotation]
puts $handle "pins over the slew limit: [regexp -all {\(VIOLATED\)} $slews]"
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    incr over
  }
}
puts $handle "register clock pins over $clock_slew_target ps: $over"
close $handle
if {[info exists ::env(TOUCH_PLAN_ONLY)]} {
  puts "touch-up plan: $counts"
  exit
}

# PLACEMENT AND ROUTE OF THE CHANGES
set fill_removed [eco_clear_fill $changed 3.0]
eco_legalize $snapshot
set changed [eco_changed $snapshot]
set unrouted [eco_unroute $changed 0.0]
incr unrouted [llength [eco_unroute_grid_pins]]
global_route -end_incremental
eco_check_global_routes
filler_placement [eco_fill_cells]
check_placement -verbose
global_connect
# The clock spacing rule is lifted from the nets that keep their wires during the route (flow/eco_ndr.tcl).
set rules [eco_route_kept_rules $report_dir/[file tail $out]_drc.rpt]
eco_check_routed $out
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed routing ends with $violations violations, listed in $report_dir/[file tail $out]_drc.rpt"
}
check_antennas -report_file $report_dir/[file tail $out]_antennas.txt

# CHECKS
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies 1

# VIEWS
write_db $out.odb
write_def $out.def
write_verilog $out.v

set handle [open $report a]
puts $handle "cells $counts, fill cells removed $fill_removed, nets unrouted $unrouted"
puts $handle "clock spacing rule during the route: $rules"
puts $handle "script time [expr {[clock seconds] - $start}] s"
close $handle

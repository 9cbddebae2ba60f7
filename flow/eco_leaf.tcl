source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/eco_edit.tcl
source [file dirname [info script]]/eco_pins.tcl
source [file dirname [info script]]/eco_clock.tcl
source [file dirname [info script]]/eco_ndr.tcl

# SLOW CLOCK LEAVES ON THE TOUCHED-UP ROUTE
# A register clock pin that the routed leaf net leaves over the slew target at the slow corner is taken off its leaf
# and given a leaf buffer of its own kind beside it, driven from the same parent net, so that it keeps its level in
# the tree. Only the nets of the new buffer, of the old leaf and of the parent are routed again. On 9_touch one
# pin, u_bank1.result_bytes[11], read 66.9 ps at the typical corner (75.5 ps at the slow one) at the far end of a
# four-register leaf with 93 um of M2 and M3; neither moving its leaf buffer in the touch-up nor a faster flavour
# of that buffer brought it under 60 ps. LEAF_BASE is the stem of the routed database and its extraction,
# LEAF_OUT the stem of the views written.
set start [clock seconds]
set base $::env(LEAF_BASE)
set out $::env(LEAF_OUT)
read_db $base.odb
set block [ord::get_db_block]
set_parasitic_layers
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
set ::clock_tree_built 1
read_flow_constraints

# SETTINGS
# Sign-off holds register and SRAM clock pins to 60 ps at the typical corner; on 9_touch the pin over it read 0.886
# times its slow-corner slew there, so 66 ps at the slow corner stands for 58.5 ps at the typical one. SRAM clock
# pins keep their own buffers.
set leaf_slew_target 66.0
# Pins this close (Manhattan) to a group's first pin share one new buffer.
set group_um 10.0

set report $report_dir/[file tail $out]_leaf.txt
set handle [open $report w]
puts $handle "Slow clock leaves of [file tail $base], extracted parasitics"
close $handle
proc note {text} {
  global report
  puts $text
  set handle [open $report a]
  puts $handle $text
  close $handle
}

# The register clock pins over the target, by leaf net.
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || ![eco_is_register [$term getInst]]} continue
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $leaf_slew_target} {
      dict lappend far [$net getName] $term
      note [format "%s: %.1f ps at the slow corner on %s" [get_full_name $pin] $slew [$net getName]]
    }
  }
}

# With no pin over the target nothing is split, and the routed database goes on as it was read: routing only the
# grid-pin nets again would cost a detailed route (about an hour here) for no change.
if {![dict size $far]} {
  note "no register clock pin over $leaf_slew_target ps at the slow corner: nothing split or routed"
  write_db $out.odb
  write_def $out.def
  write_verilog $out.v
  note "script time [expr {[clock seconds] - $start}] s"
  exit
}

set snapshot [eco_snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set added 0
dict for {name terms} $far {
  set net [$block findNet $name]
  set leaf [[net_driver $net] getInst]
  set parent [[$leaf findITerm A] getNet]
  eco_unroute_net $net
  eco_unroute_net $parent
  while {[llength $terms]} {
    lassign [[lindex $terms 0] getAvgXY] found x0 y0
    set group {}
    set rest {}
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) <= [ord::microns_to_dbu $group_um]} {
        lappend group $term
      } else {
        lappend rest $term
      }
    }
    set terms $rest
    set sx 0
    set sy 0
    foreach term $group {
      lassign [$term getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] leaf_split_$added]
    set buffer_net [odb::dbNet_create $block leaf_split_${added}_net]
    if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
      error "leaf_split_$added already exists"
    }
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $buffer_net
    foreach term $group {
      $term disconnect
      $term connect $buffer_net
    }
    set master [$leaf getMaster]
    $buffer setLocation [expr {$sx / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sy / [llength $group] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    note "$name: [llength $group] pins moved to [$buffer getName] ([$master getName])"
    incr added
  }
}
global_connect
note "leaf buffers added: $added"

# PLACEMENT AND ROUTE OF THE CHANGES
set fill_removed [eco_clear_fill [eco_changed $snapshot] 3.0]
eco_legalize $snapshot
set changed [eco_changed $snapshot]
set counts [eco_change_counts $snapshot $changed]
set unrouted [eco_unroute $changed 0.0]
# Kept wires that end on a pin on a gcell line lose their wires too (flow/eco_pins.tcl), 63 nets on 9_touch. With
# them kept, the router's third pass stopped on u_ls3.write_valid$_SDFF_PN0_/SE (DRT-1231) after 75 minutes.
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
note "cells $counts, fill cells removed $fill_removed, nets unrouted $unrouted"
note "clock spacing rule during the route: $rules"
note "script time [expr {[clock seconds] - $start}] s"

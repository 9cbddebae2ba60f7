source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/eco_edit.tcl
source [file dirname [info script]]/eco_clock.tcl
source [file dirname [info script]]/eco_pins.tcl
source [file dirname [info script]]/eco_ndr.tcl
source [file dirname [info script]]/eco_transplant.tcl

read_db $build_dir/7_route.odb
set block [ord::get_db_block]

# NAMES
# The global-route stage splits leaves with the same procedure as this stage, whose new buffers and nets are named
# clock_split_N and clock_split_N_net from N = 0. Those of the global-route stage are renamed grt_clock_split_N and
# grt_clock_split_N_net, in the database and in a copy of the routed extraction's name map, so that the names of
# this stage's splits are free: with both under one name the database refused the first new net and the stage
# stopped. Every extraction this stage reads is that copy.
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_split_[0-9]+$} $name]} continue
  if {![$inst rename grt_$name]} {
    error "$name could not be renamed"
  }
  lappend renamed $name
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^clock_split_[0-9]+_net$} $name]} continue
  if {![$net rename grt_$name]} {
    error "$name could not be renamed"
  }
  lappend renamed $name
}
set routed_spef $build_dir/8_eco_routed.spef
set in [open $build_dir/7_route.spef]
set out [open $routed_spef w]
set mapped 0
while {[gets $in line] >= 0} {
  if {[regexp {^(\*[0-9]+) (clock_split_[0-9]+(_net)?)$} $line -> index name] && $name in $renamed} {
    set line "$index grt_$name"
    incr mapped
  }
  puts $out $line
}
close $in
close $out
if {$mapped != [llength $renamed]} {
  error "the extraction's name map holds $mapped of the [llength $renamed] renamed objects"
}
puts "renamed [llength $renamed] leaf buffers and nets of the global-route stage"

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]

# SETTINGS
# Setup and hold are repaired past the SDC's uncertainty by these margins in ps.
set setup_margin 10
set hold_margin 8

# PARASITICS
# The routed database's extraction comes from the final stage's script, run in a session of its own: extracting in
# this session left the router over a hundred thousand violations to clear on untouched nets. The constraints come
# after the parasitics, so that the port budgets refer to the register nearest the extracted mean arrival.
set_parasitic_layers
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
set ::clock_tree_built 1
read_flow_constraints

proc report_slack {title} {
  global report_dir
  set handle [open $report_dir/8_eco.txt a]
  puts $handle $title
  foreach {delay corner} {max slow max fast min fast min slow} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $handle [format "%s worst slack %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
  foreach delay {max min} {
    puts $handle [format "%s total negative slack %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
  }
  close $handle
}
file delete $report_dir/8_eco.txt
report_slack "routed, before repair"

# CLOCK TREE
# Clock pins are held to 50 ps of slew at the slow corner, 10 ps inside the limit at the typical corner, and pins
# within 15 um of each other share a new leaf buffer. A BUFx4 delay buffer adds about 25 ps.
proc report_clock_spread {title} {
  global report_dir
  set handle [open $report_dir/8_eco.txt a]
  puts $handle "$title, core_clk arrival at the slow corner in ps: [eco_clock_spread]"
  close $handle
}
report_clock_spread "clock as routed"
set snapshot [eco_snapshot]
# The incremental global route starts before the first edit, so that it takes every net that an edit creates or
# changes as new. It began after the first clock edits once, and ten of their new leaf nets, whose pins a re-marking
# step did not reach, had no global route: the detailed route left them unrouted and the run failed after 74 min.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
lassign [eco_split_far_sinks 50.0 15.0] split split_leaves split_nets
lassign [eco_shorten_late_chains 25.0] removed chain_nets
lassign [eco_skip_late_delay_buffers] skipped skip_nets
set chain_nets [concat $chain_nets $skip_nets]
incr removed $skipped

# The edits so far change the database directly. Every net is then estimated from the placement and the layer RC,
# and the extraction, less the nets whose pins changed, replaces the estimate. Reading an extraction drops the
# estimate of every net that it does not name, so the estimates of the changed nets are appended to it in its
# units and the result is read alone; read as it stood, the changed nets had no wire at all. A net that a later
# edit touches is estimated again while the others keep their extracted values. A parent net keeps its
# extraction, in which a new leaf buffer's input stands at the driver.
proc eco_read_kept_extraction {names} {
  global build_dir routed_spef
  set kept_spef $build_dir/8_eco_kept.spef
  set in_spef [eco_spef_without $routed_spef $kept_spef $names]
  set estimate [file rootname $kept_spef]_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  set existing [llength [lmap name [lsort -unique $names] {expr {[[ord::get_db_block] findNet $name] eq "NULL" ? [continue] : $name}}]]
  set estimated [eco_spef_append [file rootname $estimate]_slow.spef $kept_spef $names]
  if {$estimated != $existing} {
    error "$estimated of the $existing changed nets have a placement estimate"
  }
  # Coupling capacitors to the nets left out warn once each.
  suppress_message STA 1650
  read_spef -corner slow $kept_spef
  read_spef -corner fast $kept_spef
  unsuppress_message STA 1650
  file delete $kept_spef [file rootname $estimate]_slow.spef [file rootname $estimate]_fast.spef
  read_flow_constraints
  puts "extraction read without $in_spef changed nets; $estimated of them estimated from the placement"
  return $in_spef
}
# A net that two edits touched is named once, as the extraction names it once.
set dropped [lsort -unique [concat $split_leaves $chain_nets]]
if {[eco_read_kept_extraction $dropped] != [llength $dropped]} {
  error "the extraction lacks some of the nets [join $dropped {, }]"
}
report_clock_spread "after $split new leaf buffers and $removed delay buffers removed"
# The gates' trunks and the SRAM clock buffers are balanced by the global-route stage, on global routes that already
# show the routed lag. Here an edit of a trunk net is timed on its placement estimate, which loses that lag: on the
# first route of the balanced tree (as routed 77.1 ps at SS), the 29 delay buffers that lengthened early gates and
# two SRAM clock buffers moved up the chain gave 160.2 ps, with 787 registers of u_bank0 58 ps early, and the timing
# repair ran on that view. The stage therefore edits only leaves and delay chains.
report_slack "clock mended, before repair"

# REPAIR
repair_design
# Removing a buffer merges two nets' global routes, which this session does not have. A pin swap or a clone moves a
# net to other pins without changing the cells its kept wire ends on, which the incremental route would keep, so
# neither is used.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
# The hold repair can give up on a few endpoints (RSZ-0064). Each left gets a delay cell in front of it.
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100] {
    set pin [get_property $path endpoint]
    if {[get_property $path slack] >= 0 || [get_property $pin direction] ne "input"} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_eco_ -net_name hold_eco_net_
    puts "hold at [get_full_name $pin] [format %.1f [get_property $path slack]] ps: delay cell inserted"
  }
}
set changed [eco_changed $snapshot]
puts "cells changed by the clock edits and the repair: [eco_change_counts $snapshot $changed]"
report_slack "after repair, before placement"
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  # A trial stops here, before anything is placed or routed, and lists the sinks' arrivals.
  set handle [open $report_dir/8_eco_arrivals.txt w]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    puts $handle "[get_full_name $pin] [format %.1f [sta::time_sta_ui [dict get $corners slow]]]"
  }
  close $handle
  exit
}

# PLACEMENT AND ROUTE OF THE CHANGES
# Only the changed cells move, and only the nets on them, the nets that the clock edits changed and the kept wires
# that end on a pin on a gcell line (flow/eco_pins.tcl) are routed again; the clock spacing rule is lifted from
# the nets that keep their wires (flow/eco_ndr.tcl). The first incremental route of this repair, with neither of
# those, stopped twice on a flop's scan input (DRT-1231) and ran each pass longer than the first route's; routing
# the repaired placement again in full instead took 2.9 h, against 2.1 h for the first route.
set fill_removed [eco_clear_fill $changed 3.0]
eco_legalize $snapshot
set changed [eco_changed $snapshot]
set counts [eco_change_counts $snapshot $changed]
set clock_cells [lmap inst $::eco_clock_touched {expr {[catch {$inst getName}] ? [continue] : $inst}}]
set unrouted [eco_unroute [lsort -unique [concat $changed $clock_cells]] 0.0]
set grid_pin_nets [llength [eco_unroute_grid_pins]]
global_route -end_incremental
eco_check_global_routes
filler_placement [eco_fill_cells]
check_placement -verbose
global_connect
set rules [eco_route_kept_rules $report_dir/8_eco_drc.rpt]
eco_check_routed $build_dir/8_eco
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed routing ends with $violations violations, listed in $report_dir/8_eco_drc.rpt"
}
check_antennas -report_file $report_dir/8_antennas.txt

# CHECKS
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies 1

# VIEWS
write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
write_verilog $build_dir/8_eco.v

set handle [open $report_dir/8_eco.txt a]
puts $handle "cells $counts, fill cells removed $fill_removed"
puts $handle "nets unrouted: $unrouted on changed cells and clock edits, $grid_pin_nets with a wire ending on a pin on a gcell line"
puts $handle "clock spacing rule during the route: $rules"
close $handle

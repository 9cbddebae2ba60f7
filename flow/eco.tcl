source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/eco_edit.tcl

read_db $build_dir/7_route.odb
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]

# SETTINGS
# Setup and hold are repaired past the SDC's uncertainty by these margins in ps.
set setup_margin 10
set hold_margin 8

# PARASITICS
# The routed database's extraction comes from the final stage's script, run in a session of its own: extracting in
# this session left the router over a hundred thousand violations to clear on untouched nets. New nets are
# estimated from the layer RC. The constraints come after the parasitics, so that the port budgets refer to the
# register nearest the extracted mean arrival.
set_parasitic_layers
read_spef -corner slow $build_dir/7_route.spef
read_spef -corner fast $build_dir/7_route.spef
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

# REPAIR
set snapshot [eco_snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set changed [eco_changed $snapshot]
puts "cells added, resized or moved by repair: [llength $changed]"

# PLACEMENT OF THE CHANGES
set fill_removed [eco_clear_fill $changed 3.0]
eco_legalize $snapshot
set changed [eco_changed $snapshot]
set unrouted [eco_unroute $changed 1.0]
puts "fill cells removed $fill_removed, nets unrouted $unrouted"
global_route -end_incremental
filler_placement [eco_fill_cells]
check_placement -verbose
global_connect

# DETAILED ROUTE
eco_route $report_dir/8_eco_drc.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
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
puts $handle "cells added, resized or moved [llength $changed], fill cells removed $fill_removed, nets unrouted $unrouted"
close $handle

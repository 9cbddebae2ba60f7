source [file dirname [info script]]/openroad.tcl

# ROUTE OF THE REPAIRED PLACEMENT
# The repair (flow/eco.tcl) leaves its placement in 8_eco_placed.odb. Every signal net is routed again from it with
# the route stage's layers and settings, so that all wires come from one run of the router and its pin access.
set ::clock_tree_built 1
load_stage $build_dir/8_eco_placed.odb
set block [ord::get_db_block]

set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Wires of signal and clock nets, and all decap and filler cells, are removed; supplies keep their grid.
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
set fills 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fills
  }
}
puts "wires removed from $wires nets, $fills decap and filler cells removed"

# GLOBAL ROUTE
# As in the global-route stage: signals on M2 to M7, clocks on M4 to M7, a quarter of each layer kept back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_eco_congestion.rpt -verbose
estimate_parasitics -global_routing

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f" [get_property $path slack]]
}
set handle [open $report_dir/8_eco.txt a]
puts $handle "route of the repaired placement: wires removed from $wires nets, $fills decap and filler cells removed"
puts $handle "after global route, on the global-route estimate (it read the clock sinks 85 ps late on the first route)"
puts $handle "setup worst slack slow [worst_slack max slow] ps"
puts $handle "hold worst slack fast [worst_slack min fast] ps"
puts $handle "hold worst slack slow [worst_slack min slow] ps"
close $handle

# FILL
# Decap and filler cells go in before detailed routing, as in the global-route stage.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/8_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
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

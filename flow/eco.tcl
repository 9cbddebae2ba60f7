source [file dirname [info script]]/openroad.tcl

read_db $build_dir/7_route.odb
set_parasitic_layers
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]

# SETTINGS
# Setup and hold are repaired past the SDC's uncertainty by these margins in ps.
set setup_margin 10
set hold_margin 8

# PARASITICS
# Sign-off's own extraction of the routed database, which counts the via resistances, is read for both corners.
# The constraints come after it, so that the port budgets refer to the register nearest the extracted mean arrival.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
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
# Fill comes out so that the new cells find room, and every instance's place is kept to find what moved.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# test_mode is held low in the flow, and repair_design passes over a constant net, so it is set free for this
# step only. Its net reaches every clock gate's test input.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The wires of every net that touches a new or moved cell are removed, so that the router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted after repair: [dict size $touched]"
global_route -end_incremental

# FILL
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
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
# The database and DEF are written before extraction, which drops the router's patches, in a session of its own.
write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def
write_verilog $build_dir/8_eco.v

set handle [open $report_dir/8_eco.txt a]
puts $handle "nets rerouted after repair [dict size $touched]"
close $handle

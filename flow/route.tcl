source [file dirname [info script]]/openroad.tcl

set ::clock_tree_built 1
load_stage $build_dir/6_grt.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# Pins on M1 are reached from M2, and nothing is routed above M7. The guides come with the database.
if {![grt::have_routes]} {
  error "6_grt.odb holds no global routes"
}
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1

if {![design_is_routed]} {
  error "some nets are not routed"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed routing ends with $violations violations, listed in $report_dir/7_route_drc.rpt"
}
check_antennas -report_file $report_dir/7_antennas.txt

# CHECKS
global_connect
check_placement -verbose
check_constraints
check_macros
check_supplies 1

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(FINAL).odb
write_def $::env(FINAL).def
write_verilog $::env(FINAL).v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FINAL).spef

# REPORTS
# The platform's extraction rules have one RC corner, which both library corners use here.
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f" [get_property $path slack]]
}
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
set report $report_dir/7_final.txt
set handle [open $report w]
puts $handle "extracted parasitics, one nominal RC corner"
puts $handle "setup worst slack slow [worst_slack max slow] ps"
puts $handle "setup worst slack fast [worst_slack max fast] ps"
puts $handle "setup total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $handle "hold worst slack fast [worst_slack min fast] ps"
puts $handle "hold worst slack slow [worst_slack min slow] ps"
puts $handle "hold total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
puts $handle [format "signal wire length %.0f um" [ord::dbu_to_microns $wire_length]]
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

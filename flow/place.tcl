source [file dirname [info script]]/openroad.tcl

load_stage $build_dir/3_scan.odb
set block [ord::get_db_block]

# Repairs keep to the platform's cells. DFFHQx4 has no scan twin.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.6
estimate_parasitics -placement

# REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer here.
set net [[$block findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name test_mode_input_buffer

repair_design
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# test_mode stays low in the flow's timing, since its reset bypass would otherwise put the reset ports in front of
# every register. Repair passes over a constant net, so test_mode is set free while repair buffers its net to the
# clock gates and reset bypasses, before the clock tree is built. The tie cells come first: made with test_mode
# free, the timer lost their constants and left their loads unconstrained.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_macros
check_supplies 1

write_db $build_dir/4_place.odb

# REPORTS
# Setup at the slow corner and hold at the fast corner, both with ideal clocks before the tree.
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f" [get_property $path slack]]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set logic_cells 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
    incr logic_cells
  }
}

set report $report_dir/4_place.txt
set handle [open $report w]
puts $handle [format "utilization %.1f %% (cells, taps and macros over %.0f um2 of core)" [expr {100.0 * $cell_area / $core_area}] $core_area]
puts $handle "setup worst slack slow [worst_slack max slow] ps"
puts $handle "setup total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $handle "hold worst slack fast [worst_slack min fast] ps"
puts $handle "cells $logic_cells"
dict for {flavor count} $flavors {
  puts $handle [format "flavor %-2s %6d %5.1f %%" $flavor $count [expr {100.0 * $count / $logic_cells}]]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report

source [file dirname [info script]]/openroad.tcl
source [file dirname [info script]]/extract.tcl

read_db $::env(FINAL).odb
set block [ord::get_db_block]

# EXTRACTION
# The platform's extraction rules have one RC corner, which both library corners use here. The constraints come
# after the extraction, so that the port budgets refer to the register nearest the extracted mean arrival.
extract_final $::env(FINAL)
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc

# REPORTS
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f" [get_property $path slack]]
}
set report $report_dir/[file tail $::env(FINAL)]_final.txt
set handle [open $report w]
puts $handle "mode func, extracted parasitics, one nominal RC corner"
puts $handle "setup worst slack slow [worst_slack max slow] ps"
puts $handle "setup worst slack fast [worst_slack max fast] ps"
puts $handle "setup total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $handle "hold worst slack fast [worst_slack min fast] ps"
puts $handle "hold worst slack slow [worst_slack min slow] ps"
puts $handle "hold total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $handle
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

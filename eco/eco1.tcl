source flow/openroad.tcl
source flow/eco_edit.tcl
source flow/eco_transplant.tcl
source flow/eco_pins.tcl
source flow/eco_clock.tcl
source flow/eco_ndr.tcl

set start [clock seconds]
read_db $::env(ECO_BASE)
set netlist $::env(ECO_NETLIST)

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_* */SDF* */ICG*}]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]

# SETTINGS
# The margins of the post-route repair.
set setup_margin 10
set hold_margin 8

# SUPPLY RULES
# Set again here, because a database written before the grid script existed does not carry them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# PARASITICS
# The base's extraction comes from the final stage's script, run in a session of its own, because extracting here
# leaves the router violations to clear on untouched nets. After the transplant the nets it changed are estimated
# from the placement (eco_estimate_changed_nets). ECO_SPEF names another extraction, for a base that is an
# unrouted plan.
set_parasitic_layers
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $::env(ECO_BASE)].spef"}]
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_flow_constraints

# TRANSPLANT
eco_check_register_names $netlist $report_dir/8_eco_register_names.txt
set snapshot [eco_snapshot]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set summary [eco_transplant $netlist eco1 $report_dir/8_eco_transplant.txt]
puts "transplant: $summary"
set mismatches [eco_verify $netlist]
if {[llength $mismatches]} {
  error "[llength $mismatches] endpoints still differ from $netlist: [lrange $mismatches 0 9]"
}

# TIMING OF THE NEW LOGIC
set estimated [eco_estimate_changed_nets $spef $build_dir/8_eco_kept.spef]
puts "parasitics: $estimated"
set repaired [eco_repair_new_logic $setup_margin $hold_margin]
eco_name_repair_cells $snapshot eco1

# PLACEMENT OF THE CHANGES
set changed [eco_changed $snapshot]
set fill_removed [eco_clear_fill $changed 3.0]
eco_legalize $snapshot
set changed [eco_changed $snapshot]
# Only the nets on the new cells and the nets whose pins changed lose their wires. A margin would also strip the
# clock leaves and scan enables of the flops beside them, which the frozen tree should keep.
set unrouted [expr {[eco_unroute $changed 0.0] + [eco_unroute_touched]}]
# Kept wires that end on a pin on a gcell line would stop the router (flow/eco_pins.tcl).
incr unrouted [llength [eco_unroute_grid_pins]]
puts "cells added or moved [llength $changed], fill cells removed $fill_removed, nets unrouted $unrouted"
global_route -end_incremental
eco_check_global_routes
filler_placement [eco_fill_cells]
check_placement -verbose
global_connect
set cells [eco_cell_changes $snapshot $report_dir/8_eco_cells.txt]
puts "cells $cells"

# PLAN ONLY
# With ECO_PLAN_ONLY set the edit stops before the detailed route. The placed but unrouted database is written
# under a name of its own, so that it is never taken for the level's final database.
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  write_db $build_dir/8_eco_plan.odb
  set handle [open $report_dir/8_eco_plan.txt w]
  puts $handle "base [file normalize $::env(ECO_BASE)], extraction [file normalize $spef], netlist [file normalize $netlist]"
  puts $handle "transplant $summary"
  puts $handle "parasitics $estimated"
  puts $handle "repair $repaired"
  puts $handle "cells $cells, fill cells removed $fill_removed, nets unrouted $unrouted"
  puts $handle "script time [expr {[clock seconds] - $start}] s"
  close $handle
  exit
}

# DETAILED ROUTE
# Kept nets route without their clock spacing rule, which the router cannot read back (flow/eco_ndr.tcl).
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

set handle [open $report_dir/8_eco.txt w]
puts $handle "base [file normalize $::env(ECO_BASE)], netlist [file normalize $netlist]"
puts $handle "transplant $summary"
puts $handle "repair $repaired"
puts $handle "cells $cells, fill cells removed $fill_removed, nets unrouted $unrouted"
puts $handle "clock spacing $rules"
puts $handle "script time [expr {[clock seconds] - $start}] s"
close $handle

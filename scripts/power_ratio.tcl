source flow/kit.tcl

# LIBRARIES
foreach lib [concat [stdcell_libs TT] [macro_libs]] {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design mesite_tlm
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
read_spef $::env(POWER_SPEF)
puts "PARASITIC ANNOTATION"
puts "drivers [expr {[llength [get_pins -hierarchical * -filter {direction == output}]] + [llength [all_inputs]]}]"
report_parasitic_annotation

# ACTIVITY
puts "VCD"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "ACTIVITY ANNOTATION"
report_activity_annotation

# POWER
puts "POWER REPORT"
report_power -digits 6
puts "END OF REPORT"

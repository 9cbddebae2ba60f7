source flow/openroad.tcl
source flow/eco_edit.tcl
source flow/eco_transplant.tcl

read_db $::env(ECO_BASE)
eco_check_register_names $::env(ECO_NETLIST) $report_dir/8_eco_register_names.txt

# SCAN ENABLE
# The flow times scan_en as a data input on core_clk. Repair then buffers its net to every scan flop and clock gate,
# and hold repair covers the shift paths from QN to SI. Both sign-off modes hold it constant.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]

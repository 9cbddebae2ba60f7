# SCAN ENABLE
# The flow times scan_en as a data input on core_clk, so that repair buffers its net to every scan flop and clock
# gate, and hold repair covers the shift paths from QN to SI. Both sign-off modes hold it constant and never time
# it. Its late arrival counts from the clock's source edge rather than from the registers' mean arrival, which keeps
# the clock gates' setup checks on it, early in the tree, from drawing repair. Its early arrival stays at the
# registers' mean, so that hold repair leaves its net alone.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

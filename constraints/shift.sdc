# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# Test mode high turns every clock gate on and hands each reset straight from its port.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# PORTS
# Every data port has half of its clock's period outside. Only the chains switch in this mode, and the functional
# ports keep a budget so that each of their paths stays checked.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set ts_half [expr {[get_property [get_clocks ts_clk] period] / 2.0}]
set core_inputs [get_ports {ev*_valid ev*_data[*] smp*_valid smp*_data[*] ls_pulse[*] mgmt_in_tvalid mgmt_in_tlast
  mgmt_in_tdata[*] mgmt_out_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {mgmt_in_tready mgmt_out_tvalid mgmt_out_tlast mgmt_out_tdata[*] scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ts_outside -max $ts_half [get_ports {ts_tod[*] ts_epoch scan_in[7]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {ts_tod[*] ts_epoch scan_in[7]}]
set_output_delay {*}$ts_outside -max $ts_half [get_ports {scan_out[7]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# The reset ports take a zero delay on their own clock only so that every input has one. The bound below sets them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ts_outside 0 [get_ports ts_rst_n]
# The reset ports drive the logic directly in this mode and have no clock of their own. Bound them to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
# A reset port has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# CLOCK CROSSINGS
# Functional paths between the clocks are still present, and the clocks stay unrelated. Bound them to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
# Same bound from core_clk to ts_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
# Unrelated clocks have no hold relation, so only the bound above applies from ts_clk to core_clk.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
# Likewise from core_clk to ts_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

# CLOCKS
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name ts_clk -period 4000 [get_ports ts_clk]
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
# Functional mode holds the scan enable low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode low leaves each clock gate to its enable and hands the resets to their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# EVENT AND SAMPLE LANES
set_input_delay {*}$core_outside -max 355 [get_ports {ev*_valid ev*_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ev*_valid ev*_data[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports {smp*_valid smp*_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp*_valid smp*_data[*]}]

# LINK STATUS
set_input_delay {*}$core_outside -max 485 [get_ports {ls_pulse[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ls_pulse[*]}]

# MANAGEMENT STREAMS
set mgmt_inputs [get_ports {mgmt_in_tvalid mgmt_in_tlast mgmt_in_tdata[*] mgmt_out_tready}]
set mgmt_outputs [get_ports {mgmt_in_tready mgmt_out_tvalid mgmt_out_tlast mgmt_out_tdata[*]}]
set_input_delay {*}$core_outside -max 445 $mgmt_inputs
set_input_delay {*}$core_outside -min 0 $mgmt_inputs
set_output_delay {*}$core_outside -max 445 $mgmt_outputs
set_output_delay {*}$core_outside -min 0 $mgmt_outputs

# TIMESTAMP
set_input_delay {*}$ts_outside -max 1600 [get_ports {ts_tod[*] ts_epoch}]
set_input_delay {*}$ts_outside -min 0 [get_ports {ts_tod[*] ts_epoch}]

# SCAN PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on ts_clk. Half of each period is left outside.
set core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
set ts_half [expr {[get_property [get_clocks ts_clk] period] / 2.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_half $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ts_outside -max $ts_half [get_ports {scan_in[7]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ts_outside -max $ts_half [get_ports {scan_out[7]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# The reset ports take a zero delay on their own clock only so that every input has one. The bound below sets them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ts_outside 0 [get_ports ts_rst_n]
# Both resets are asserted asynchronously and released through three-stage synchronizers, so no edge of either
# clock applies at the port. Bound the wire to the synchronizers to one core_clk period instead.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
# A reset port has no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# CLOCK CROSSINGS
# The request enters core_clk through a three-stage synchronizer, and the captured time of day stays still
# from the request until the acknowledge. Bound these paths to one core_clk period, since the clocks are unrelated.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
# The acknowledge and the software tick request enter ts_clk through three-stage synchronizers. Same bound.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
# Unrelated clocks have no hold relation, so only the bound above applies from ts_clk to core_clk.
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
# Likewise from core_clk to ts_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

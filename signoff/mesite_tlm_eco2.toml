include = "signoff/mesite_tlm_eco2.limits.toml"
design = "build/mesite_tlm_eco2/src/designs/mesite_tlm.json"
patience = 4

[vars]
final = "build/mesite_tlm_eco2/9_vt"  # the routed ECO 2 after its data-path flavour swaps
start = "build/mesite_tlm_eco1/8_eco"  # rev A with ECO 1

[files]
synth = "build/mesite_tlm_eco2/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS THAT THE SPECIFICATION GIVES NO BUDGET

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 2.0]            # ts_clk chain, half its period
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4445]         # core_clk chains, half the period
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"     # clocks, resets, scan_en and test_mode
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]            # every data port at half the 10 ns shift period
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "ev*_data[24]", "ev*_data[25]", "ev*_data[26]", "ev*_data[27]", "ev*_data[28]", "ev*_data[29]",
  "ev*_data[30]", "ev*_data[31]", "ev*_data[32]", "ev*_data[33]", "ev*_data[34]", "ev*_data[35]",
  "ev*_data[36]", "ev*_data[37]", "ev*_data[38]", "ev*_data[39]", "ev*_data[40]", "ev*_data[41]",
  "ev*_data[42]", "ev*_data[43]", "ev*_data[44]", "ev*_data[45]", "ev*_data[46]", "ev*_data[47]",
]
reason = "event word bits 47 to 24 are reserved and ignored (Mesite-TLM interface, Events)"

[[allow]]
what = "unread_input"
names = [
  "mgmt_in_tdata[4]", "mgmt_in_tdata[5]", "mgmt_in_tdata[6]", "mgmt_in_tdata[7]", "mgmt_in_tdata[32]",
  "mgmt_in_tdata[33]", "mgmt_in_tdata[34]", "mgmt_in_tdata[35]", "mgmt_in_tdata[36]", "mgmt_in_tdata[37]",
  "mgmt_in_tdata[38]", "mgmt_in_tdata[39]", "mgmt_in_tdata[40]", "mgmt_in_tdata[41]", "mgmt_in_tdata[42]",
  "mgmt_in_tdata[43]", "mgmt_in_tdata[44]", "mgmt_in_tdata[45]", "mgmt_in_tdata[46]", "mgmt_in_tdata[47]",
  "mgmt_in_tdata[48]", "mgmt_in_tdata[49]", "mgmt_in_tdata[50]", "mgmt_in_tdata[51]", "mgmt_in_tdata[52]",
  "mgmt_in_tdata[53]", "mgmt_in_tdata[54]", "mgmt_in_tdata[55]", "mgmt_in_tdata[56]", "mgmt_in_tdata[57]",
  "mgmt_in_tdata[58]", "mgmt_in_tdata[59]", "mgmt_in_tdata[60]", "mgmt_in_tdata[61]", "mgmt_in_tdata[62]",
  "mgmt_in_tdata[63]",
]
reason = "request word bits 7 to 4 and 63 to 32 are ignored (Mesite-TLM interface, Management requests)"

[[allow]]
what = "constant_output"
names = ["mgmt_out_tdata[2]", "mgmt_out_tdata[3]", "mgmt_out_tdata[7]"]
reason = "the kind codes 1 to 3 and the two-bit status leave these header bits at 0 (Mesite-TLM interface, Responses and Export packet)"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.request", "u_timestamp.acknowledge", "u_timestamp.software_request"]
reason = "four-phase handshake of the time-of-day capture and the software tick, three stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_timestamp.tod_hold"]
to = ["u_export.cut_tod"]
reason = "time of day held in ts_clk while the request is high, loaded in core_clk only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_port_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through three-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["u_ts_reset_sync.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through a three-stage synchronizer"

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["build/mesite_tlm_eco2/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/mesite_tlm_eco2/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/mesite_tlm_eco2/src/models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# FROZEN LAYOUT
# Added cells (the alarm logic and its repair buffers, named eco2_*) change no start cell's place and are not
# excepted, since an entry that matches no change fails the check. The two new flops are new sinks of the clock
# tree, and the transplant removes ten gates of the response data logic whose cones it copies anew. The cells that
# the edit adds, moves or removes are listed in build/mesite_tlm_eco2/reports/8_eco_cells.txt.

[frozen]
start = "$start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_status.sticky[3]*", "u_status.enable[3]*",
  "_53649_", "_53665_", "_53685_", "_53686_", "_54261_", "_54277_", "_54296_", "_54297_", "_54490_", "_54507_",
  "_50174_", "place4294", "place5732",
]
reason = "ECO 2 adds the alarm and alarm_enable flops to the status register's ungated clock leaf, the transplant removes ten gates of the response data logic of bits 3 and 19, whose cones it copies anew, and the setup repair of the new logic resizes three cells that the legalization then moves by a few sites"

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200                            # per ECO

# POWER

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points under the bumps, generated by scripts/power_sources.tcl (make power_sources)
sources.VDD = [
  ["M9", 23.680, 15.200],
  ["M9", 23.680, 21.600],
  ["M9", 23.680, 28.000],
  ["M9", 28.480, 15.200],
  ["M9", 28.480, 21.600],
  ["M9", 28.480, 28.000],
  ["M9", 33.280, 15.200],
  ["M9", 33.280, 21.600],
  ["M9", 33.280, 28.000],
  ["M9", 23.680, 101.600],
  ["M9", 23.680, 108.000],
  ["M9", 23.680, 114.400],
  ["M9", 28.480, 101.600],
  ["M9", 28.480, 108.000],
  ["M9", 28.480, 114.400],
  ["M9", 33.280, 101.600],
  ["M9", 33.280, 108.000],
  ["M9", 33.280, 114.400],
  ["M9", 66.880, 58.400],
  ["M9", 66.880, 64.800],
  ["M9", 66.880, 71.200],
  ["M9", 71.680, 58.400],
  ["M9", 71.680, 64.800],
  ["M9", 71.680, 71.200],
  ["M9", 76.480, 58.400],
  ["M9", 76.480, 64.800],
  ["M9", 76.480, 71.200],
  ["M9", 110.080, 15.200],
  ["M9", 110.080, 21.600],
  ["M9", 110.080, 28.000],
  ["M9", 114.880, 15.200],
  ["M9", 114.880, 21.600],
  ["M9", 114.880, 28.000],
  ["M9", 119.680, 15.200],
  ["M9", 119.680, 21.600],
  ["M9", 119.680, 28.000],
  ["M9", 110.080, 101.600],
  ["M9", 110.080, 108.000],
  ["M9", 110.080, 114.400],
  ["M9", 114.880, 101.600],
  ["M9", 114.880, 108.000],
  ["M9", 114.880, 114.400],
  ["M9", 119.680, 101.600],
  ["M9", 119.680, 108.000],
  ["M9", 119.680, 114.400],
  ["M9", 153.280, 58.400],
  ["M9", 153.280, 64.800],
  ["M9", 153.280, 71.200],
  ["M9", 158.080, 58.400],
  ["M9", 158.080, 64.800],
  ["M9", 158.080, 71.200],
  ["M9", 162.880, 58.400],
  ["M9", 162.880, 64.800],
  ["M9", 162.880, 71.200],
  ["M9", 196.480, 15.200],
  ["M9", 196.480, 21.600],
  ["M9", 196.480, 28.000],
  ["M9", 201.280, 15.200],
  ["M9", 201.280, 21.600],
  ["M9", 201.280, 28.000],
  ["M9", 206.080, 15.200],
  ["M9", 206.080, 21.600],
  ["M9", 206.080, 28.000],
  ["M9", 196.480, 101.600],
  ["M9", 196.480, 108.000],
  ["M9", 196.480, 114.400],
  ["M9", 201.280, 101.600],
  ["M9", 201.280, 108.000],
  ["M9", 201.280, 114.400],
  ["M9", 206.080, 101.600],
  ["M9", 206.080, 108.000],
  ["M9", 206.080, 114.400],
  ["M9", 239.680, 58.400],
  ["M9", 239.680, 64.800],
  ["M9", 239.680, 71.200],
  ["M9", 244.480, 58.400],
  ["M9", 244.480, 64.800],
  ["M9", 244.480, 71.200],
  ["M9", 249.280, 58.400],
  ["M9", 249.280, 64.800],
  ["M9", 249.280, 71.200],
]
sources.VSS = [
  ["M9", 21.280, 58.400],
  ["M9", 21.280, 64.800],
  ["M9", 21.280, 71.200],
  ["M9", 26.080, 58.400],
  ["M9", 26.080, 64.800],
  ["M9", 26.080, 71.200],
  ["M9", 30.880, 58.400],
  ["M9", 30.880, 64.800],
  ["M9", 30.880, 71.200],
  ["M9", 35.680, 58.400],
  ["M9", 35.680, 64.800],
  ["M9", 35.680, 71.200],
  ["M9", 64.480, 15.200],
  ["M9", 64.480, 21.600],
  ["M9", 64.480, 28.000],
  ["M9", 69.280, 15.200],
  ["M9", 69.280, 21.600],
  ["M9", 69.280, 28.000],
  ["M9", 74.080, 15.200],
  ["M9", 74.080, 21.600],
  ["M9", 74.080, 28.000],
  ["M9", 78.880, 15.200],
  ["M9", 78.880, 21.600],
  ["M9", 78.880, 28.000],
  ["M9", 64.480, 101.600],
  ["M9", 64.480, 108.000],
  ["M9", 64.480, 114.400],
  ["M9", 69.280, 101.600],
  ["M9", 69.280, 108.000],
  ["M9", 69.280, 114.400],
  ["M9", 74.080, 101.600],
  ["M9", 74.080, 108.000],
  ["M9", 74.080, 114.400],
  ["M9", 78.880, 101.600],
  ["M9", 78.880, 108.000],
  ["M9", 78.880, 114.400],
  ["M9", 107.680, 58.400],
  ["M9", 107.680, 64.800],
  ["M9", 107.680, 71.200],
  ["M9", 112.480, 58.400],
  ["M9", 112.480, 64.800],
  ["M9", 112.480, 71.200],
  ["M9", 117.280, 58.400],
  ["M9", 117.280, 64.800],
  ["M9", 117.280, 71.200],
  ["M9", 122.080, 58.400],
  ["M9", 122.080, 64.800],
  ["M9", 122.080, 71.200],
  ["M9", 150.880, 15.200],
  ["M9", 150.880, 21.600],
  ["M9", 150.880, 28.000],
  ["M9", 155.680, 15.200],
  ["M9", 155.680, 21.600],
  ["M9", 155.680, 28.000],
  ["M9", 160.480, 15.200],
  ["M9", 160.480, 21.600],
  ["M9", 160.480, 28.000],
  ["M9", 165.280, 15.200],
  ["M9", 165.280, 21.600],
  ["M9", 165.280, 28.000],
  ["M9", 150.880, 101.600],
  ["M9", 150.880, 108.000],
  ["M9", 150.880, 114.400],
  ["M9", 155.680, 101.600],
  ["M9", 155.680, 108.000],
  ["M9", 155.680, 114.400],
  ["M9", 160.480, 101.600],
  ["M9", 160.480, 108.000],
  ["M9", 160.480, 114.400],
  ["M9", 165.280, 101.600],
  ["M9", 165.280, 108.000],
  ["M9", 165.280, 114.400],
  ["M9", 194.080, 58.400],
  ["M9", 194.080, 64.800],
  ["M9", 194.080, 71.200],
  ["M9", 198.880, 58.400],
  ["M9", 198.880, 64.800],
  ["M9", 198.880, 71.200],
  ["M9", 203.680, 58.400],
  ["M9", 203.680, 64.800],
  ["M9", 203.680, 71.200],
  ["M9", 208.480, 58.400],
  ["M9", 208.480, 64.800],
  ["M9", 208.480, 71.200],
  ["M9", 237.280, 15.200],
  ["M9", 237.280, 21.600],
  ["M9", 237.280, 28.000],
  ["M9", 242.080, 15.200],
  ["M9", 242.080, 21.600],
  ["M9", 242.080, 28.000],
  ["M9", 246.880, 15.200],
  ["M9", 246.880, 21.600],
  ["M9", 246.880, 28.000],
  ["M9", 251.680, 15.200],
  ["M9", 251.680, 21.600],
  ["M9", 251.680, 28.000],
  ["M9", 237.280, 101.600],
  ["M9", 237.280, 108.000],
  ["M9", 237.280, 114.400],
  ["M9", 242.080, 101.600],
  ["M9", 242.080, 108.000],
  ["M9", 242.080, 114.400],
  ["M9", 246.880, 101.600],
  ["M9", 246.880, 108.000],
  ["M9", 246.880, 114.400],
  ["M9", 251.680, 101.600],
  ["M9", 251.680, 108.000],
  ["M9", 251.680, 114.400],
]
# End of generated feed points

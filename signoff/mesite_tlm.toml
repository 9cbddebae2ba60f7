include = "signoff/mesite_tlm.limits.toml"
design = "designs/mesite_tlm.json"
patience = 4

[vars]
final = "build/mesite_tlm/7_final"

[files]
synth = "build/mesite_tlm/1_synth.v"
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
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# POWER

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

include = "signoff/mesite_tlm.limits.toml"
design = "designs/mesite_tlm.json"
patience = 4

[files]
synth = "build/mesite_tlm/1_synth.v"
odb = "build/mesite_tlm/6_final.odb"
gds = "build/mesite_tlm/6_final.gds"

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

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2                # per rail

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power.macro_mw]               # macro power estimates for static IR drop
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0
fakeram_256x64 = 4.0

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ts_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 0.355]        # ingress pipelines abut
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ls_pulse*"
modes = ["func"]
input_ns = [0.0, 0.485]        # MACs across the die
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "mgmt_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ts_tod*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ts_epoch"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "bench_events_per_kcycle"    # four events every two cycles, spread over the banks
min = 2000

[[goal]]
figure = "bench_samples_per_kcycle"   # four samples every two cycles
min = 2000

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"               # 2:1 outline at 46% starting utilization (257.58 x 129.87 um die)
max = 33460

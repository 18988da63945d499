# mtf_refit_b0: the specification's limits for block revision B0
kind = "block"
kit = "asap7"
cells = 50000                   # planned size; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # M8 and M9 belong to the chip grid
top_supply_layer = "M9"

[power]
corner = "SS"                   # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
workload = "case=workload,cases=cases"   # the workload run of release 1.3's testbench
from_ns = 2200                  # the lanes at full rate: inside the throughput window,
to_ns = 3550                    # cycles 2,174 to 3,574 after reset

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "xchg_in_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "xchg_out_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["trk_*", "vtx_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_refits_per_kcycle"
min = 500

# Outline at RTL freeze: 1.4 to 1, 54% starting utilization (die 199.098 x 142.560 um)
[[goal]]
figure = "die_area_um2"
max = 28384

# Revision B0: logic power at full rate, at least 15% below release 1.3's 33.15 mW in the same window
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.1

# Revision B0: setup margin kept while power is recovered
[[goal]]
figure = "setup_slack_ns"
min = 0.020

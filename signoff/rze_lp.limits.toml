kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail, functional and MBIST modes

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 2.0      # each line-buffer macro counted active (estimate)

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS

[[timing.port]]
name = "in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_throughput_mpps"   # FIGURE throughput_mpps, sustained workload
min = 2100

[[goal]]
figure = "bench_mbist_cycles"      # FIGURE mbist_cycles, March test of all fourteen macros
max = 12000

[[goal]]
figure = "die_area_um2"            # release 1.0's outline: 285.336 x 111.24 um die
max = 31741

[[goal]]
figure = "logic_power_mw"          # workload at TT, all but the macros (estimate)
value = "power_mw - macro_power_mw"
max = 20.4

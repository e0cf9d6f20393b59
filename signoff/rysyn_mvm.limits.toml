# Rysyn-MVM sign-off limits: the specification's figures for the one level, rysyn_mvm.
# Times in ns, loads in fF. Mode names: func, shift, capture.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cell instances

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times functional peak power; static drop is
                                # linear in current, so 2.4% at the peak workload itself

[power]
mode = "func"
corner = "SS"                   # targets hold at SS, 0.63 V, 100 C
workload = "test=workload"
from_ns = "peak_start_ns"       # four saturated lanes while the fetch fills
to_ns = "peak_end_ns"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }   # per bank and per queue macro, all active

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[timing]
max_delay_ns = 1.0              # crossings and reset inputs: vclk period less skew and uncertainty

# Clocks. The first entry that matches a clock binds, so every entry names its modes.
[[timing.clock]]
name = "vclk"                   # 891 MHz, six times the 148.5 MHz pixel clock
modes = ["func", "capture"]
period_ns = 1.1223
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"                   # 400 MHz fabric clock, asynchronous to vclk
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name = "vclk"                   # scan shift: vclk at 400 MHz, every fourth edge to each group
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_g*"               # the four shift groups: 100 MHz each, edges 2.5 ns apart
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, by interface prefix; each names its modes.
[[timing.port]]
name = "src_*"                  # source motion-field stream, west edge
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hint_*"                 # search-hint stream, east edge
modes = ["func", "capture"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"                  # AHB-Lite configuration port on hclk, south edge
modes = ["func", "capture"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"               # scan data in, south edge
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"              # scan data out, south edge
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: contributions that enter the cluster loop per 1000 vclk cycles in the
# ladder part of the workload run (bipredicted source, 2160p ladder of six renditions).
# Eight 4Kp60 inputs need 2.99 G/s, which is 3352 at 891 MHz.
[[goal]]
figure = "bench_contrib_per_kcycle"
min = 3352

# Outline at RTL freeze: 54% starting utilization of the frozen netlist and its
# ten macros at 1.2:1 gives a core of 273.46 x 227.88 um and a die of
# 277.78 x 232.20 um (64,500 um2); the bound leaves 0.8% for legalization rounding.
[[goal]]
figure = "die_area_um2"
max = 65000

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.6
macro_mw.fakeregfile_128x64 = 0.6

[[goal]]
figure = "bench_burst_dispatch_interval_cycles"
max = 1.0

# Outline at the 53% starting utilization, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 19200

# Logic power budget at TT on the sustained workload. The top counts each partition at this budget plus its six SRAMs at the specification's figures.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.0

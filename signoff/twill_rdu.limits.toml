kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[power]
macro_mw.fakeram_256x64 = 0.8
# Each partition at its power budget: 7.2 mW for its six SRAMs at the specification's figures and 7.0 mW of logic.
macro_mw.rdu_part = 14.2

# One codeword per 256 cycles, as the specification states.
[[goal]]
figure = "bench_egress_cycles_per_codeword"
max = 256

[[goal]]
figure = "bench_idle_dispatch_latency_cycles"
max = 14

# Block outline, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 195600

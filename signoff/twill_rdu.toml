include = "signoff/twill_rdu.limits.toml"
design = "designs/twill_rdu.json"

[files]
synth = "build/twill_rdu/synth.v"
def = "build/twill_rdu/final.def"
gds = "build/twill_rdu/final.gds"

[[timing.port]]
name = ["rpt_*", "egr_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/twill_rdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twill_rdu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "rdu_part"
lef = "build/rdu_part/views/rdu_part.lef"
gds = "build/rdu_part/final.gds"
lib = { slow = "build/rdu_part/views/rdu_part_slow.lib", typical = "build/rdu_part/views/rdu_part_typical.lib", fast = "build/rdu_part/views/rdu_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes the two-stage synchronizer of the spine once"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset pin is asynchronous and passes the two-stage synchronizer of the spine once"

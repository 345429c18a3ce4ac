include = "signoff/rdu_part.limits.toml"
design = "designs/rdu_part.json"

[files]
synth = "build/rdu_part/synth.v"
def = "build/rdu_part/final.def"
gds = "build/rdu_part/final.gds"

[[timing.port]]
name = ["bc_*", "rej_*", "egr_*", "init_done", "rst_n", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "ch*"
input_ns = [-0.035, 0.495]
output_ns = [-0.035, 0.495]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/rdu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_part_shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

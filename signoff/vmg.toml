include = "signoff/vmg.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/vmg_synth.v"
def = "$layout/vmg_final.def"
gds = "$layout/vmg_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vmg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; shift is tested by the scan shift simulation of the final netlist"

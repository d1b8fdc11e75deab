include = ["signoff/vmg_1ghz.limits.toml", "signoff/vmg_design.toml"]
design = "design.json"

[vars]
layout = "build/layout"
netlist = "build/synth"

[files]
synth = "$netlist/vmg_synth.v"
def = "$layout/vmg_final.def"
gds = "$layout/vmg_final.gds"

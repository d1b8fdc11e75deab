include = ["signoff/vmg_compact.limits.toml", "signoff/vmg_design.toml"]
design = "design.json"

[vars]
layout = "build/vmg_compact/layout"
netlist = "build/vmg_compact/synth"

[files]
synth = "$netlist/vmg_synth.v"
def = "$layout/vmg_final.def"
gds = "$layout/vmg_final.gds"

# Metal-only change on the released layout, held to the block's limits
include = "signoff/vmg.limits.toml"

# Only signal wires and their vias change. Cells, ports, pins, outline, clock tree and the top power layers stay as released.
[frozen]
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

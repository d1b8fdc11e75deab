# Timing session on a saved layout at the slow and fast corners, with the flow constraints and propagated clocks
source flow/kit_views.tcl

define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
  read_kit_liberty $kind $corner
}
if {[info exists ::env(DEF)]} {
  read_kit_lef
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires once the design is routed, else placement estimates
source flow/extract_wires.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {placement estimate}}]"

# Timing session on a saved layout at the slow and fast corners, with the flow constraints and propagated clocks

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kind}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kind}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kind}_nldm_220122.lib.gz
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
if {[info exists ::env(DEF)]} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
  }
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

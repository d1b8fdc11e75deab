# Layout or synthesis netlist for equivalence, without tap cells and scan outputs

if {[info exists ::env(VERILOG)]} {
  source flow/kit_views.tcl
  read_kit_lef
  read_verilog $::env(VERILOG)
  link_design vmg_top
} else {
  read_db $::env(ODB)
}

# The chains drive scan_out, which the RTL ties low, so both sides leave these ports out of the comparison.
# The database is not written back.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)

# Netlist of the final layout, without fillers, decaps and taps

read_db $::env(ODB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "left out: [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)

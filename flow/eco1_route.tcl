# Routes only the nets that the change touched. In a scratch design read from the changed DEF, every other net
# with wires becomes a special net whose shapes are fixed, so the router can neither move nor rip them up. The
# routed nets are then written out to be spliced into the changed DEF.

source flow/kit_views.tcl
read_kit_lef
read_def $::env(CHANGED_DEF)

set block [ord::get_db_block]
set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# Held nets: their wires become special wires, shape by shape, with the same layers, boxes and vias
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1321 "$held nets held as special wires, [dict size $changed] nets to route"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 1322 "not routed: $unrouted"
}

write_def $::env(ROUTED_DEF)

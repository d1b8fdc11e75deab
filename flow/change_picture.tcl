# Picture of release 1.3's change: placed cells in grey, the spares that the change used in red with their
# clusters' numbers, the free spares in cyan, and the wires of the nets routed anew
source flow/picture_setup.tcl
source flow/spare_plan.tcl

read_kit_lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only the rerouted nets keep their wires
set rerouted [dict create]
foreach name [split [string trim [read [open $::env(CHANGED_NETS)]]] \n] {
  dict set rerouted $name 1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}

set used [dict create]
foreach name [split [string trim [read [open $::env(USED_SPARES)]]] \n] {
  dict set used $name 1
}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster]} continue
  if {[dict exists $used [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    gui::highlight_inst [$inst getName] 2
  }
}
if {![dict size $clusters]} {
  utl::error FLW 993 "no used spare in $::env(USED_SPARES)"
}

# Numbers of the used clusters, with a white outline
label_clusters $clusters below

plain_display {M2 M3 M4 M5 M6 M7}

set die [$block getDieArea]
set pixel 0.27
set area [list [expr {[$die xMin] / double($dbu) - 4}] [expr {[$die yMin] / double($dbu) - 4}] \
  [expr {[$die xMax] / double($dbu) + 4}] [expr {[$die yMax] / double($dbu) + 4}]]
save_image -area $area -resolution $pixel $::env(IMAGE)

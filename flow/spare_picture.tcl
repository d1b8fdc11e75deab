# Picture of the final layout with the spare cells marked: placed cells in grey, macros outlined, every spare
# cell in red and a label with its cluster's number
source flow/picture_setup.tcl
source flow/spare_plan.tcl

read_layout_without_wires $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares by cluster, from the instance names that the flow gives them
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName]  -> cluster]} continue
  gui::highlight_inst [$inst getName] 4
  set box [$inst getBBox]
  dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![dict size $clusters]} {
  utl::error FLW 992 "no instance is named ${spare_prefix}c<N>_..."
}

# Cluster numbers above each cluster, with a white outline
label_clusters $clusters above

plain_display {}

set die [$block getDieArea]
set pixel 0.27
set area [list [expr {[$die xMin] / double($dbu) - 4}] [expr {[$die yMin] / double($dbu) - 4}] \
  [expr {[$die xMax] / double($dbu) + 4}] [expr {[$die yMax] / double($dbu) + 4}]]
save_image -area $area -resolution $pixel $::env(IMAGE)

# Congestion of a placed design for its picture: a global route on its DEF with the kit's layer adjustment, and the
# routing heat map written as a table of gcells
source flow/kit_views.tcl

read_kit_lef
read_def $::env(DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(HEATMAP)

# Layout picture from a DEF
source flow/kit_views.tcl

read_kit_lef
read_def $::env(DEF)

# Cells and macros only, with the placement blockages of the pin channels, or the routed wires too
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE)
} else {
  save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Blockages/* true} $::env(IMAGE)
}

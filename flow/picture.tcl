# Layout picture from a DEF
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# Cells and macros only, with the placement blockages of the pin channels, or the routed wires too
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE)
} else {
  save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Blockages/* true} $::env(IMAGE)
}

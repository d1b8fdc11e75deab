# The kit's views of the standard cells and SRAM macros

set kit_macros {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

# Technology, cell and macro LEF, for a design read from DEF
proc read_kit_lef {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::kit_macros {
    read_lef $lef_dir/$macro.lef
  }
}

# Liberty of one process corner (SS, TT or FF), into a named timing corner when one is given. The SRAM views are
# typical only and serve every corner. A folder given as sequential holds run-time copies of the sequential views.
proc read_kit_liberty {kind {corner ""} {sequential ""}} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  if {$sequential eq ""} {
    set sequential $lib_dir
  }
  set into [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {R L SL} {
    read_liberty {*}$into $sequential/asap7sc7p5t_SEQ_${vt}VT_${kind}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$into $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kind}_nldm_211120.lib.gz
    }
    read_liberty {*}$into $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kind}_nldm_220122.lib.gz
  }
  foreach macro $::kit_macros {
    read_liberty {*}$into $lib_dir/$macro.lib
  }
}

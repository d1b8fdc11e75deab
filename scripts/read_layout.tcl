# Layout database, or DEF with the kit's views; $check names the caller in its failure line

set design $::env(LAYOUT_DESIGN)
if {![file readable $design]} {
  puts "FAIL $check: $design can't be read"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $check: no block in $design"
  exit 1
}

# SLVT cells against all standard cells, by count

set limit_percent 25.0

# Layout database, or DEF with the kit's views
set design $::env(LAYOUT_DESIGN)
if {![file readable $design]} {
  puts "FAIL SLVT cells: $design can't be read"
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
  puts "FAIL SLVT cells: no block in $design"
  exit 1
}

# Standard cells without fill, decap and taps, which have no threshold choice
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  puts "FAIL SLVT cells: no standard cells in $design"
  exit 1
}

set share [expr {100.0 * $slvt_count / $cell_count}]
set ok [expr {$share <= $limit_percent}]
puts [format "%s SLVT cells %.2f%% of standard cells (%d of %d, limit %.0f%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $share $slvt_count $cell_count $limit_percent]
exit [expr {!$ok}]

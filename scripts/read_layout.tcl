# Layout database, or DEF with the kit's views; $check names the caller in its failure line
source flow/kit_views.tcl

set design $::env(LAYOUT_DESIGN)
if {![file readable $design]} {
  puts "FAIL $check: $design can't be read"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_kit_lef
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $check: no block in $design"
  exit 1
}

# Placed design at the slow corner: timing, cell counts, utilization and congestion
source flow/kit_views.tcl

read_kit_liberty SS
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Timing
puts "\n== timing, slow corner, placed wires"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
check_setup -verbose

# Cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 registers 0 scan 0 lockup 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts registers }
  if {[string match SDFH* $name]} { dict incr counts scan }
  if {[string match scan_lockup_* [$inst getName]]} { dict incr counts lockup }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "\n== cells"
dict for {kind count} $counts {
  puts [format "%-10s %8d" $kind $count]
}
puts [format "SLVT share        %5.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "core              %8.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "cell area         %8.1f um2" $cell_area]
puts [format "macro area        %8.1f um2" $macro_area]
puts [format "utilization       %5.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Congestion by a global route on the placement
puts "\n== congestion"
# The router writes the report only when some edge overflows, so an empty one stands for a clean route.
file delete -force $::env(CONGESTION)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION)
if {![file exists $::env(CONGESTION)]} {
  close [open $::env(CONGESTION) w]
}
set overflowing 0
set overflow 0
set report [open $::env(CONGESTION)]
foreach line [split [read $report] \n] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
    incr overflowing
    incr overflow [expr {$usage - $capacity}]
  }
}
close $report
puts "overflowing gcell edges $overflowing, overflow $overflow tracks"

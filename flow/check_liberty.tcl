# Timing view read back by the timer

read_liberty $::env(LIBERTY)

set cell [get_lib_cells -quiet */vmg_top]
if {![llength $cell]} {
  puts "FAIL $::env(LIBERTY) holds no cell vmg_top"
  exit 1
}

set pins [llength [lmap pin [get_lib_pins -of_objects $cell] { expr {[$pin is_bus] ? [continue] : $pin} }]]
set roles {}
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
}
set checks [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
set outputs [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]
if {!$pins || !$checks || !$outputs} {
  puts "FAIL $::env(LIBERTY): $pins pins, $checks setup checks, $outputs clock-to-output arcs"
  exit 1
}
puts "PASS $::env(LIBERTY) reads back: $pins pins, $checks setup checks, $outputs clock-to-output arcs"

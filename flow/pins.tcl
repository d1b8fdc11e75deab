# North-edge pins in the fixed order, with core_clk at the middle of the edge

source constraints/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# M5 tracks start at 0.012 um with a pitch of 0.048 um. Each pin is placed on a track.
set track_offset 0.012
set track_pitch 0.048
set edge_margin 4.0
set middle [expr {($die_left + $die_right) / 2}]
set clock_index [lsearch -exact $pin_order core_clk]
set west [lrange $pin_order 0 [expr {$clock_index - 1}]]
set east [lrange $pin_order [expr {$clock_index + 2}] end]

proc track_at {x} {
  upvar track_offset offset track_pitch pitch
  expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

# Pin positions, west half, middle, east half
set positions {}
set step [expr {floor(($middle - 2.0 - $edge_margin - $die_left) / [llength $west] / $track_pitch) * $track_pitch}]
set x [track_at [expr {$die_left + $edge_margin}]]
foreach pin $west {
  lappend positions $pin $x
  set x [expr {$x + $step}]
}
lappend positions core_clk [track_at $middle]
lappend positions core_rst_n [track_at [expr {$middle + 1.0}]]
set step [expr {floor(($die_right - $edge_margin - $middle - 2.0) / [llength $east] / $track_pitch) * $track_pitch}]
set x [track_at [expr {$middle + 2.0}]]
foreach pin $east {
  lappend positions $pin $x
  set x [expr {$x + $step}]
}

# Each pin lies wholly inside the die, its north end on the edge
set pin_length 0.192
foreach {pin x} $positions {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
}

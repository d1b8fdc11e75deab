# Hold-buffer area against standard-cell area

set limit_percent 10.0

set check "hold buffers"
source [file join [file dirname [info script]] read_layout.tcl]
set dbu [$block getDbUnitsPerMicron]

# Standard cells without fill, decap and taps. Timing repair names its hold buffers hold1, hold2 and so on.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  puts "FAIL hold buffers: no standard-cell area in $design"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit_percent}]
set note [expr {$hold_count ? "" : ", none yet since the database is from before hold repair"}]
puts [format "%s hold buffers %.2f%% of standard-cell area (%d cells, %.1f of %.1f um2, limit below %.0f%%%s)" \
  [expr {$ok ? "PASS" : "FAIL"}] $share $hold_count $hold_area $cell_area $limit_percent $note]
exit [expr {!$ok}]

# SLVT cells against all standard cells, by count

set limit_percent 25.0

set check "SLVT cells"
source [file join [file dirname [info script]] read_layout.tcl]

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

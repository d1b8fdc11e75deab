# Clock gates of a layout: where each stands against the registers it drives, and the slack of its enable at the
# slow (setup) and fast (hold) corners

source flow/timing_session.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin_um [expr {[info exists ::env(GATE_MARGIN_UM)] ? $::env(GATE_MARGIN_UM) : 10.0}]

# A macro's gate stands in the nearest row to the macro's clock pin. Rows are cut out of the pin channels along
# whole macro edges, so that row can lie half an edge away (28.2 um at a sample buffer of level vmg_1ghz). The
# pin's edge, which the clock-tree report holds to 70 ps, is what limits the distance.
set macro_margin_um 40.0
set failures {}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A macro's clock pin stands at its edge, far from the macro's center
proc sink_center {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  inst_center [$iterm getInst]
}

# Clock pins of the registers and macros behind a gate, through the buffers and inverters of its branch
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {$inst eq $gate} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc enable_slack {gate corner kind} {
  set pin [get_pins [$gate getName]/ENA]
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  puts "FAIL clock gates: $::env(ODB) has no clock gate"
  exit 1
}

set rows {}
foreach gate $gates {
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    lappend failures "[$gate getName] drives no register"
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [inst_center $gate] gx gy
  set distance [expr {hypot($gx - $cx, $gy - $cy)}]
  set outside [expr {max(0.0, $x0 - $gx, $gx - $x1, $y0 - $gy, $gy - $y1)}]
  set setup [enable_slack $gate slow max]
  set hold [enable_slack $gate fast min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "[$gate getName] has an untimed enable"
    continue
  }
  set macro [expr {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]}]
  if {$outside > ($macro ? $macro_margin_um : $margin_um)} {
    lappend failures [format "%s stands %.1f um outside its registers" [$gate getName] $outside]
  }
  if {$setup < 0 || $hold < 0} {
    lappend failures [format "%s enable slack %.1f ps setup, %.1f ps hold" [$gate getName] $setup $hold]
  }
  lappend rows [list [string map {\\ ""} [$gate getName]] [llength $sinks] $distance $outside [expr {($x1 - $x0) + ($y1 - $y0)}] \
    $setup $hold]
}

puts [format "%-56s %6s %9s %9s %9s %9s %9s" gate regs "to mean" outside span "setup" "hold"]
puts [format "%-56s %6s %9s %9s %9s %9s %9s" "" "" um um um "ps SS" "ps FF"]
foreach row [lsort -real -index 5 $rows] {
  puts [format "%-56s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
set setups [lmap row $rows {lindex $row 5}]
set holds [lmap row $rows {lindex $row 6}]
set distances [lmap row $rows {lindex $row 2}]
puts [format "%d gates: enable setup slack from %.1f ps (slow), hold from %.1f ps (fast), gate to its registers' mean %.1f um at most" \
  [llength $rows] [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$distances]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "FAIL clock gates: [llength $failures] faults"
  exit 1
}
puts "PASS clock gates: every gate within $margin_um um of its registers ($macro_margin_um um of its macro clock pin), every enable met"

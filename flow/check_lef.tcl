# Block abstract read back with the technology LEF

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master [[ord::get_db] findMaster vmg_top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  puts "FAIL $::env(LEF) holds no block vmg_top"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}

# Size of the die
lassign $::env(DIE_AREA) left bottom right top
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set size [format "%.3f x %.3f um" $width $height]
if {abs($width - ($right - $left)) > 0.0005 || abs($height - ($top - $bottom)) > 0.0005} {
  lappend failures "block of $size, die of [expr {$right - $left}] x [expr {$top - $bottom}] um"
}

# Supply pins on M9, signal pins on M5 at the north edge
set signals {}
set off_edge {}
set supplies {}
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $layers
    continue
  }
  set at_edge [lmap box $boxes { expr {[$box yMax] == [$master getHeight]} }]
  if {![llength $boxes] || 0 in $at_edge || $layers ne "M5"} {
    lappend off_edge [$mterm getName]
    continue
  }
  set center [tcl::mathop::+ {*}[lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0} }]]
  lappend signals [list [expr {$center / [llength $boxes]}] [$mterm getName]]
}
if {[llength $off_edge]} {
  lappend failures "signal pins off the north edge or off M5: [join [lrange $off_edge 0 4] {, }]"
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [lsort -unique [dict values $supplies]] ne "M9"} {
  lappend failures "supplies $supplies"
}

# Pins from west to east in the written order
source $::env(PIN_ORDER)
set placed [lmap pin [lsort -real -index 0 $signals] { lindex $pin 1 }]
if {$placed ne $pin_order} {
  set at 0
  while {[lindex $placed $at] eq [lindex $pin_order $at]} {
    incr at
  }
  set expected [lindex $pin_order $at]
  lappend failures "pin [expr {$at + 1}] from the west is [lindex $placed $at], where the pin order has $expected"
}

# The same pins as the timing model, where one is given
if {[info exists ::env(LIBERTY)]} {
  read_liberty $::env(LIBERTY)
  set cell [get_lib_cells */vmg_top]
  set modelled [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    expr {[$pin is_bus] ? [continue] : [get_name $pin]}
  }]]
  set abstract [lsort [concat $off_edge [lmap pin $signals { lindex $pin 1 }]]]
  if {$modelled ne $abstract} {
    lappend failures "the pins differ from those of $::env(LIBERTY)"
  }
}

if {[llength $failures]} {
  puts "FAIL $::env(LEF): [join $failures {; }]"
  exit 1
}
puts "PASS $::env(LEF) reads back: block of $size, [llength $signals] signal pins on M5 at the north edge in the\
  written order, VDD and VSS on M9"

# Block abstract read back with the technology LEF

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master [[ord::get_db] findMaster vmg_top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  puts "FAIL $::env(LEF) holds no block vmg_top"
  exit 1
}

# Supply pins on M9, signal pins at the north edge
set height [$master getHeight]
set signals 0
set off_edge {}
set supplies {}
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    continue
  }
  incr signals
  if {![llength $boxes] || [lsearch -exact -not [lmap box $boxes { expr {[$box yMax] == $height} }] 1] >= 0} {
    lappend off_edge [$mterm getName]
  }
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {$height / double($dbu)}]]
if {[llength $off_edge] || [lsort [dict keys $supplies]] ne {VDD VSS} || [lsort -unique [dict values $supplies]] ne "M9"} {
  puts "FAIL $::env(LEF): supplies $supplies, signal pins off the north edge: [join [lrange $off_edge 0 4] {, }]"
  exit 1
}
puts "PASS $::env(LEF) reads back: block of $size, $signals signal pins at the north edge, VDD and VSS on M9"

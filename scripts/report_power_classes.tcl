# Power at the typical corner by class of cell and by unit, at the switching activity of a simulation
source scripts/inputs.tcl
source flow/kit_views.tcl

set check "power classes"

# Inputs
require_files {POWER_NETLIST netlist POWER_SPEF parasitics POWER_SDC constraints POWER_ACTIVITY activity}
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "TOP/vmg_tb/dut"}]
set least_share [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 0.99}]

# Typical views of the three thresholds and the SRAMs, the layout's netlist and its parasitics
read_kit_lef
read_kit_liberty TT
read_verilog $netlist
link_design vmg_top
set block [ord::get_db_block]

read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count for $spef"
}
if {$partial} {
  fail "$spef does not fit $netlist ($partial drivers partly annotated)"
}

# Clocks of the functional mode, propagated through the tree as built
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  puts [format "clock %-10s period %7.1f ps, propagated %d" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_propagated]]
}

# Activity of every net over the simulated window
set saif [open $activity]
set header [read $saif 2000]
close $saif
if {![regexp {\(DURATION\s+(\d+)\)} $header -> duration] || ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> \
    multiplier unit]} {
  fail "$activity has no SAIF duration and time scale"
}
set window_ns [expr {$duration * $multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
if {[catch {read_saif -scope $scope $activity} message]} {
  fail "activity of $activity at scope $scope can't be read: $message"
}

# A net counts as annotated when its driver, a cell output or an input port, took its activity from the file.
with_output_to_variable listing {report_activity_annotation -report_annotated}
set annotated [dict create]
foreach line [split $listing \n] {
  if {[regexp {^\s*saif\s+(\S+)$} $line -> pin]} {
    dict set annotated [string map {\\ {}} $pin] 1
  }
}
set driven 0
set found 0
set bare {}
foreach net [get_nets *] {
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {![llength $drivers]} continue
  incr driven
  set name [string map {\\ {}} [get_full_name [lindex $drivers 0]]]
  if {[dict exists $annotated $name]} {
    incr found
  } elseif {[llength $bare] < 5} {
    lappend bare $name
  }
}
if {!$driven} {
  fail "no driven net in $netlist"
}
set share [expr {double($found) / $driven}]
puts [format "annotated nets: %d of %d driven nets (%.2f%%) from %s, scope %s, window %.1f ns" $found $driven \
  [expr {100.0 * $share}] [file tail $activity] $scope $window_ns]
if {$share < $least_share} {
  fail [format "only %.2f%% of the driven nets are annotated by %s at scope %s, at least %.2f%% needed;\
    unannotated drivers include %s" [expr {100.0 * $share}] $activity $scope [expr {100.0 * $least_share}] \
    [join $bare {, }]]
}

# Clock network: every cell reached from a clock port before a register or macro clock pin. A clock gate is entered
# only through its clock pin.
set clock_cells [dict create]
set pending {}
foreach port {core_clk smp_clk hclk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or open"
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set gate [string match ICG* [$master getName]]
    if {!$gate && [$master findMTerm CLK] ne "NULL"} continue
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Class of each instance
proc class_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[dict exists $::clock_cells [$inst getName]] || [string match ICG* [$master getName]]} {
    return clock
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return registers
  }
  return logic
}

# Unit of an instance, the first level of its name, or "" where synthesis or the layout named it outside any unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string match $::spare_prefix* $name]} {
    return spares
  }
  set dot [string first . $name]
  expr {$dot < 0 ? "" : [string range $name 0 $dot-1]}
}

# Units that a net feeds, as shares that add up to one: each register, macro and clock-gate enable counts for its
# own unit, and an output port or an unnamed register for "top". Logic and clock buffers pass on the shares of
# their outputs, and a clock gate those of its gated clock.
proc shares {net} {
  set id [$net getId]
  if {[dict exists $::share_memo $id]} {
    return [dict get $::share_memo $id]
  }
  dict set ::share_memo $id {}
  set found {}
  set weight 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found top [expr {[dict exists $found top] ? [dict get $found top] + 1.0 : 1.0}]
      incr weight
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    if {[$master isBlock] || ($gate && [[$iterm getMTerm] getName] ne "CLK") \
        || (!$gate && [$master findMTerm CLK] ne "NULL")} {
      set unit [unit_of [$inst getName]]
      set part [dict create [expr {$unit eq "" ? "top" : $unit}] 1.0]
    } else {
      set part [output_shares $inst]
    }
    if {![dict size $part]} continue
    dict for {unit value} $part {
      dict set found $unit [expr {[dict exists $found $unit] ? [dict get $found $unit] + $value : $value}]
    }
    incr weight
  }
  if {$weight} {
    dict for {unit value} $found {
      dict set found $unit [expr {$value / $weight}]
    }
  }
  dict set ::share_memo $id $found
  return $found
}

proc output_shares {inst} {
  set found {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set part [shares [$iterm getNet]]
    if {![dict size $part]} continue
    incr outputs
    dict for {unit value} $part {
      dict set found $unit [expr {[dict exists $found $unit] ? [dict get $found $unit] + $value : $value}]
    }
  }
  if {$outputs > 1} {
    dict for {unit value} $found {
      dict set found $unit [expr {$value / $outputs}]
    }
  }
  return $found
}
interp recursionlimit {} 20000
set share_memo [dict create]

# Power of each instance, summed by class and by unit
set classes {registers clock logic macros}
set scene [sta::cmd_scene]
set power [dict create]
set cells [dict create]
set masters [dict create]
set units [dict create]
set unmodelled 0
foreach class $classes {
  dict set power $class {0.0 0.0 0.0 0.0}
  dict set cells $class 0
}

# Hold buffers, which repair names hold<N>, and spare cells, within the classes above
source flow/spare_plan.tcl
set subsets [dict create hold {0.0 0.0 0.0 0.0} spare {0.0 0.0 0.0 0.0}]
set subset_cells [dict create hold 0 spare 0]
foreach inst [$block getInsts] {
  set cell [get_cells -quiet [$inst getName]]
  if {![llength $cell] || [get_property $cell liberty_cell] eq ""} {
    incr unmodelled
    continue
  }
  set class [class_of $inst]
  set values [sta::instance_power $cell $scene]
  dict set power $class [lmap sum [dict get $power $class] value $values {expr {$sum + $value}}]
  dict incr cells $class
  foreach {part pattern} [list hold {^hold[0-9]+$} spare "^$spare_prefix"] {
    if {[regexp $pattern [$inst getName]]} {
      dict set subsets $part [lmap sum [dict get $subsets $part] value $values {expr {$sum + $value}}]
      dict incr subset_cells $part
    }
  }
  if {$class eq "clock"} {
    dict incr masters [[$inst getMaster] getName]
  }
  set unit [unit_of [$inst getName]]
  set part [expr {$unit ne "" ? [dict create $unit 1.0] : [output_shares $inst]}]
  if {![dict size $part]} {
    set part [dict create top 1.0]
  }
  dict for {unit value} $part {
    if {![dict exists $units $unit $class]} {
      dict set units $unit $class 0.0
    }
    dict set units $unit $class [expr {[dict get $units $unit $class] + $value * [lindex $values 3]}]
  }
}
if {$unmodelled} {
  fail "$unmodelled instances have no Liberty view"
}

# Totals against the timer's own sum over the design
set standard {0.0 0.0 0.0 0.0}
foreach class {registers clock logic} {
  set standard [lmap sum $standard value [dict get $power $class] {expr {$sum + $value}}]
}
set everything [lmap sum $standard value [dict get $power macros] {expr {$sum + $value}}]
set design [lrange [sta::design_power $scene] 0 3]
if {abs([lindex $everything 3] - [lindex $design 3]) > 1e-4 * [lindex $design 3]} {
  fail [format "the classes add up to %.4f mW, the timer's total is %.4f mW" [expr {1e3 * [lindex $everything 3]}] \
    [expr {1e3 * [lindex $design 3]}]]
}

# Clock gates: the gated clock's toggle rate against the clock's, as simulated
set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set clock [get_property [get_pins [get_full_name $cell]/CLK] activity]
  set gated [get_property [get_pins [get_full_name $cell]/GCLK] activity]
  if {[lindex $gated 2] ne "saif"} {
    fail "[get_full_name $cell]/GCLK takes its activity from [lindex $gated 2], not from the simulation"
  }
  lappend gates [list [get_full_name $cell] [lindex $clock 0] [lindex $gated 0]]
}

# Macros by group. The views charge every clock pin the same energy on each edge, so a two-port macro's internal
# power is shared between its read and write sides in proportion to their clock pins' simulated toggle rates.
set macro_groups {
  "sample buffers"  {u_buffer.* clk}
  "FIFO write"      {u_fifo.* wclk}
  "FIFO read"       {u_fifo.* rclk}
  "posterior write" {u_decoder.u_posterior.* wclk}
  "posterior read"  {u_decoder.u_posterior.* rclk}
  "differences"     {*u_difference.* clk}
  "signs"           {*u_sign.* clk}
}
set macro_rows [dict create]
foreach {group entry} $macro_groups {
  dict set macro_rows $group {0 0.0 0.0 0.0 0.0}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set values [sta::instance_power [get_cells [$inst getName]] $scene]
  set rates {}
  foreach iterm [$inst getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {![get_property $pin is_clock]} continue
    set pin_activity [get_property $pin activity]
    if {[lindex $pin_activity 2] ne "saif"} {
      fail "[get_full_name $pin] takes its activity from [lindex $pin_activity 2], not from the simulation"
    }
    dict set rates [[$iterm getMTerm] getName] [lindex $pin_activity 0]
  }
  set total_rate [tcl::mathop::+ {*}[dict values $rates]]
  set sides [dict size $rates]
  set placed 0
  dict for {pin_name rate} $rates {
    set group ""
    foreach {candidate entry} $macro_groups {
      lassign $entry pattern clock_pin
      if {[string match $pattern $name] && $clock_pin eq $pin_name} {
        set group $candidate
      }
    }
    if {$group eq ""} {
      fail "macro clock pin $name/$pin_name belongs to no group"
    }
    set side_share [expr {$total_rate > 0 ? double($rate) / $total_rate : 1.0 / $sides}]
    lassign $values internal switching leakage
    lassign [dict get $macro_rows $group] count rate_sum group_internal group_leakage group_total
    set part_internal [expr {($internal + $switching) * $side_share}]
    set part_leakage [expr {$leakage / $sides}]
    dict set macro_rows $group [list [expr {$count + 1}] [expr {$rate_sum + $rate}] \
      [expr {$group_internal + $part_internal}] [expr {$group_leakage + $part_leakage}] \
      [expr {$group_total + $part_internal + $part_leakage}]]
    incr placed
  }
  if {!$placed} {
    fail "macro $name has no clock pin with activity"
  }
}

# Report
set lines {}
lappend lines "Power at TT (0.7 V, 25 C) by class, in mW"
lappend lines "netlist      $netlist"
lappend lines "parasitics   $spef"
lappend lines "constraints  $sdc, clocks propagated"
lappend lines [format "activity     %s, scope %s, %.1f ns window, %.2f%% of %d driven nets annotated" $activity \
  $scope $window_ns [expr {100.0 * $share}] $driven]
lappend lines ""
lappend lines [format "%-16s %7s %10s %10s %10s %10s %7s" class cells internal switching leakage total "of std"]
set titles {registers registers clock "clock network" logic logic}
foreach {class title} $titles {
  lassign [dict get $power $class] internal switching leakage total
  lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $title [dict get $cells $class] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {100.0 * $total / [lindex $standard 3]}]]
}
set standard_cells [expr {[dict get $cells registers] + [dict get $cells clock] + [dict get $cells logic]}]
lassign $standard internal switching leakage total
lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" "standard cells" $standard_cells [expr {1e3 * $internal}] \
  [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
foreach {part title} {hold "  hold buffers" spare "  spare cells"} {
  lassign [dict get $subsets $part] internal switching leakage total
  lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $title [dict get $subset_cells $part] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {100.0 * $total / [lindex $standard 3]}]]
}
lassign [dict get $power macros] internal switching leakage total
lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" macros [dict get $cells macros] [expr {1e3 * $internal}] \
  [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
lassign $everything internal switching leakage total
lappend lines [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" total [expr {$standard_cells + [dict get $cells macros]}] \
  [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
lappend lines ""
lappend lines "By unit, the first level of the instance name. Cells named outside any unit are shared among the units"
lappend lines "whose registers, macros and clock-gate enables they feed. Top holds what ends at output ports, and"
lappend lines "spares the spare cells."
lappend lines [format "%-20s %10s %10s %10s %10s %10s" unit registers clock logic "std cells" macros]
foreach unit [lsort [dict keys $units]] {
  set row {}
  foreach class $classes {
    lappend row [expr {[dict exists $units $unit $class] ? 1e3 * [dict get $units $unit $class] : 0.0}]
  }
  lassign $row registers clock logic macros
  lappend lines [format "%-20s %10.3f %10.3f %10.3f %10.3f %10.3f" $unit $registers $clock $logic \
    [expr {$registers + $clock + $logic}] $macros]
}
lappend lines ""
lappend lines "Macros by group, in mW. A two-port macro's dynamic power is shared between its sides by their clock rates."
lappend lines [format "%-20s %6s %16s %10s %10s %10s" group pins "clock MHz a pin" dynamic leakage total]
set macro_sum 0.0
foreach {group entry} $macro_groups {
  lassign [dict get $macro_rows $group] count rate_sum internal leakage total
  set macro_sum [expr {$macro_sum + $total}]
  lappend lines [format "%-20s %6d %16.1f %10.3f %10.3f %10.3f" $group $count \
    [expr {$count ? $rate_sum / $count / 2e6 : 0.0}] [expr {1e3 * $internal}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
lappend lines [format "%-20s %6s %16s %10s %10s %10.3f" "all macros" "" "" "" "" [expr {1e3 * $macro_sum}]]
if {abs($macro_sum - [lindex [dict get $power macros] 3]) > 1e-4 * [lindex [dict get $power macros] 3]} {
  fail [format "the macro groups add up to %.4f mW, the macros to %.4f mW" [expr {1e3 * $macro_sum}] \
    [expr {1e3 * [lindex [dict get $power macros] 3]}]]
}
lappend lines ""
lappend lines [format "%-52s %12s %12s %8s" "clock gate" "CLK MHz" "GCLK MHz" "enabled"]
foreach gate $gates {
  lassign $gate name clock gated
  lappend lines [format "%-52s %12.1f %12.1f %7.1f%%" $name [expr {$clock / 2e6}] [expr {$gated / 2e6}] \
    [expr {$clock > 0 ? 100.0 * $gated / $clock : 0.0}]]
}
lappend lines ""
lappend lines "clock network cells: [join [lmap {master count} [dict get $masters] {list $master $count}] {, }]"
set text [join $lines \n]
puts $text

foreach class $classes {
  if {[lindex [dict get $power $class] 3] <= 0.0} {
    fail "class $class comes out at zero power"
  }
}
if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
  set report [open $::env(POWER_REPORT) w]
  puts $report $text
  close $report
}
if {[info exists ::env(POWER_STANDARD_LIMIT)] && $::env(POWER_STANDARD_LIMIT) ne ""} {
  set standard_mw [expr {1e3 * [lindex $standard 3]}]
  if {$standard_mw > $::env(POWER_STANDARD_LIMIT)} {
    fail [format "standard cells take %.3f mW, over the limit of %s mW" $standard_mw $::env(POWER_STANDARD_LIMIT)]
  }
  puts [format "standard-cell power %.3f mW within %s mW" $standard_mw $::env(POWER_STANDARD_LIMIT)]
}
if {[info exists ::env(POWER_MACRO_LIMIT)] && $::env(POWER_MACRO_LIMIT) ne ""} {
  set macro_mw [expr {1e3 * [lindex [dict get $power macros] 3]}]
  if {$macro_mw > $::env(POWER_MACRO_LIMIT)} {
    fail [format "the macros take %.3f mW, over the limit of %s mW" $macro_mw $::env(POWER_MACRO_LIMIT)]
  }
  puts [format "macro power %.3f mW within %s mW" $macro_mw $::env(POWER_MACRO_LIMIT)]
}
puts [format "PASS %s: standard cells %.3f mW (registers %.3f, clock network %.3f, logic %.3f), macros %.3f mW" $check \
  [expr {1e3 * [lindex $standard 3]}] [expr {1e3 * [lindex [dict get $power registers] 3]}] \
  [expr {1e3 * [lindex [dict get $power clock] 3]}] [expr {1e3 * [lindex [dict get $power logic] 3]}] \
  [expr {1e3 * [lindex [dict get $power macros] 3]}]]

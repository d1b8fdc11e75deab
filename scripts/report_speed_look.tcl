# Timing of a final layout at other clocks: setup at SS or hold at FF, with failing endpoints by class of path
source scripts/inputs.tcl
source flow/kit_views.tcl
source flow/skew_schedule.tcl

set check "speed look"

# Inputs
require_files {LOOK_NETLIST netlist LOOK_DEF layout LOOK_SPEF parasitics LOOK_SDC constraints}
foreach variable {LOOK_CORNER PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set netlist $::env(LOOK_NETLIST)
set def $::env(LOOK_DEF)
set spef $::env(LOOK_SPEF)
set sdc $::env(LOOK_SDC)
set corner $::env(LOOK_CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is not SS (setup) or FF (hold)"
}

# ASAP7 has one set of extraction rules, so the corners' parasitics are alike and only the file name tells them apart
set spef_corner [file rootname [file tail $spef]]
if {$spef_corner in {SS TT FF} && $spef_corner ne $corner} {
  fail "parasitics $spef are of corner $spef_corner, not $corner"
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check_name [expr {$kind eq "max" ? "setup" : "hold"}]
set check "speed look, $check_name at $corner"

# Cell and macro views of the one corner, and the layout's netlist
read_kit_lef
read_kit_liberty $corner
read_verilog $netlist
link_design vmg_top
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block linked from $netlist"
}

# The netlist must be the layout's: every instance in the DEF with the same cell, and every DEF component that is
# not in the netlist a cell without signal pins (tap, fill, decap)
proc signal_free {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set components {}
set channel [open $def]
set inside 0
while {[gets $channel line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set inside 2
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set components [string map {\\ {}} $name] $master
  }
}
close $channel
if {$inside != 2 || ![dict size $components]} {
  fail "no COMPONENTS section read from $def"
}
set netlist_cells 0
set mismatched {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  incr netlist_cells
  if {![dict exists $components $name] || [dict get $components $name] ne $master} {
    lappend mismatched $name
  }
  dict unset components $name
}
set extra {}
set memo {}
dict for {name master} $components {
  if {![dict exists $memo $master]} {
    dict set memo $master [signal_free $master]
  }
  if {![dict get $memo $master]} {
    lappend extra $name
  }
}
if {[llength $mismatched] || [llength $extra]} {
  fail "$netlist is not the netlist of $def ([llength $mismatched] instances missing or of another cell,\
    [llength $extra] DEF cells with signal pins not in the netlist, such as\
    [lrange [concat $mismatched $extra] 0 4])"
}
puts "layout: $netlist_cells instances of $netlist found in $def, [dict size $components] physical cells beside them"

# Parasitics. A driver that is partly annotated, or a driver of a loaded net that is bare, means that the SPEF
# belongs to another layout.
if {[catch {read_spef $spef} message]} {
  fail "parasitics $spef can't be read: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count for $spef"
}
if {$partial} {
  fail "$spef does not fit $netlist ($partial drivers partly annotated)"
}
set bare_loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net ""
  set found 0
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    if {!$found && [set pin [get_pins -quiet $pattern]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set found 1
    }
    if {!$found && [get_ports -quiet $pattern] ne ""} {
      set net [get_nets -quiet $pattern]
      set found 1
    }
  }
  if {!$found} {
    fail "unannotated driver $name of the annotation report is not in the netlist"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare_loaded $name
  }
}
if {[llength $bare_loaded]} {
  fail "$spef leaves [llength $bare_loaded] loaded nets bare, such as [lrange $bare_loaded 0 4]"
}
puts "parasitics: $spef annotates every loaded net ($bare_count drivers without a load left bare)"

# Constraints with propagated clocks. The port budgets count from the mean clock arrival, which needs the
# parasitics in place before the SDC is read.
set ::clock_tree_built 1
read_sdc $sdc

# Analysis as in sign-off: on-chip variation, recovery and removal, clock-gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The mean arrivals that the port budgets ask for leave each net's reduced load model in place, which the SDC's
# set_load on the outputs does not reach. Reading the parasitics again brings the loads in.
if {[catch {read_spef $spef} message]} {
  fail "parasitics $spef can't be read again: $message"
}
foreach clock [all_clocks] {
  puts [format "clock %-8s period %7.1f ps, propagated %d" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_propagated]]
}

# Classes, tried in order; the first that fits an endpoint's worst path wins. A path is a crossing when a
# max-delay bound times it or its clocks differ, a port path when it starts or ends at a port, an SRAM path when it
# starts or ends at a macro, and a register path otherwise. Register paths go by the endpoint's instance name.
set classes {
  crossings crossing {*}
  ports     port     {*}
  sram      macro    {*}
  acs       register {g_half*.u_detector.u_acs.*}
  decoder   register {u_decoder.*}
  other     register {g_half*.u_detector.* g_half*.u_detector_gate.* g_half*.u_packer.* u_buffer.* u_config.*
                      u_core_reset_sync.* u_fifo.* u_fifo_reset_sync.* u_grade.* u_ingest.* u_sample_reset_sync.*
                      u_slot_control.* scan_lockup_* spare_c*}
}
set titles {
  crossings "crossings and asynchronous inputs"
  ports "ports"
  sram "SRAM paths"
  acs "ACS loops of the detectors"
  decoder "LDPC decoder"
  other "other registers"
}

set macro_cells $kit_macros

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc instance_name {pin} {
  set name [plain_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  expr {[get_property $cell ref_name] in $::macro_cells}
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# Kind of path and the macro it meets, as {kind macro_pin}. The macro's clock pin is rclk or clk where it
# launches read data, and the capturing pin where it is written.
proc path_kind {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  if {[$path_end is_path_delay] || $launch ne $capture} {
    return {crossing -}
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return {port -}
  }
  if {[is_macro_pin $start]} {
    set macro [get_cells -of_objects $start]
    set clock [$macro find_pin rclk]
    if {$clock eq "NULL"} {
      set clock [$macro find_pin clk]
    }
    if {$clock eq "NULL"} {
      fail "macro [plain_name $macro] has neither rclk nor clk"
    }
    return [list macro [plain_name $clock] "from macro"]
  }
  if {[is_macro_pin $end]} {
    return [list macro [plain_name [get_property $path_end endpoint_clock_pin]] "into macro"]
  }
  return {register -}
}

# Scheduled group of a clock pin by the skew schedule's queries, or "-"
set schedule_patterns {}
foreach entry $skew_schedule {
  lassign $entry group query offset
  foreach pattern $query {
    lappend schedule_patterns $pattern $group $offset
  }
}
proc schedule_group {pin_name} {
  foreach {pattern group offset} $::schedule_patterns {
    if {[string match $pattern $pin_name]} {
      return [list $group $offset]
    }
  }
  return {- 0}
}

proc classify {kind end_name} {
  foreach {class wanted patterns} $::classes {
    if {$kind ne $wanted} continue
    foreach pattern $patterns {
      if {[string match $pattern $end_name]} {
        return $class
      }
    }
  }
  return ""
}

# Every timed endpoint with the worst path to it over every path group, so that each class also shows the margin
# it keeps when nothing in it fails
set endpoint_count [llength [sta::endpoints]]
set path_ends [find_timing_paths -path_delay $kind -group_path_count $endpoint_count -endpoint_path_count 1]
set worst_end {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set name [plain_name [get_property $path_end endpoint]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "slack '$slack' of the path to $name is no number"
  }
  if {![dict exists $worst_end $name] || $slack < [lindex [dict get $worst_end $name] 0]} {
    dict set worst_end $name [list $slack $path_end]
  }
}
if {![dict size $worst_end]} {
  fail "no timed path found"
}

# The timer's own count, sum and worst slack must agree with the endpoints read here
set failing 0
set sum 0.0
set least Inf
dict for {name record} $worst_end {
  set slack [lindex $record 0]
  set least [expr {min($least, $slack)}]
  if {$slack < 0} {
    incr failing
    set sum [expr {$sum + $slack}]
  }
}
set violations [sta::endpoint_violation_count $kind]
set tns [expr {[total_negative_slack -$kind] * 1.0}]
set worst [expr {[worst_slack -$kind] * 1.0}]
if {$violations != $failing} {
  fail "the timer counts $violations failing endpoints and $failing were read"
}
if {abs($sum - $tns) > 0.5 + 1e-4 * abs($tns) || abs($least - $worst) > 0.05} {
  fail [format "the endpoints read sum to %.1f ps with the worst at %.1f ps, the timer gives TNS %.1f and worst\
    slack %.1f ps" $sum $least $tns $worst]
}
set wns [expr {min(0.0, $worst)}]

# Register bank of a pin: the instance name without bit indices and the synthesis suffix
proc bank {name} {
  regsub {\$.*$} [string range $name 0 [string last / $name]-1] {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Detail of a path within its class: the clocks of a crossing, the port's clock and direction, the macro's
# schedule group and the register bank of the others
proc detail {class path_end kind_pin} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  switch $class {
    crossings {
      set launch [clock_name [get_property $path_end startpoint_clock]]
      if {$launch eq "-"} {
        set launch [plain_name $start]
      }
      set capture [clock_name [get_property $path_end endpoint_clock]]
      return "$launch to [expr {$capture eq "-" ? "a pin without clock" : $capture}]"
    }
    ports {
      if {[$start is_top_level_port]} {
        return "input on [clock_name [get_property $path_end startpoint_clock]]"
      }
      return "output on [clock_name [get_property $path_end endpoint_clock]]"
    }
    sram {
      lassign $kind_pin - clock_pin direction
      lassign [schedule_group $clock_pin] group offset
      if {$group eq "-"} {
        set macro "unscheduled ([bank $clock_pin])"
      } else {
        set macro [format "%s %+d ps" $group $offset]
      }
      set register_pin [expr {$direction eq "from macro" ? [get_property $path_end endpoint_clock_pin] : $start}]
      lassign [schedule_group [plain_name $register_pin]] group offset
      set register [expr {$group eq "-" ? "" : [format ", register %s %+d ps" $group $offset]}]
      return "$direction, $macro$register"
    }
    acs {
      set from [expr {[string match g_half*.u_detector.u_acs.* [plain_name $start]] ? "loop" : "entry"}]
      return "$from into [bank [plain_name $end]]"
    }
    default {
      return [bank [plain_name $end]]
    }
  }
}

# Endpoints by class and by detail
set unclassified {}
set members {}
set details {}
dict for {name record} $worst_end {
  lassign $record slack path_end
  set kind_pin [path_kind $path_end]
  set class [classify [lindex $kind_pin 0] [instance_name [get_property $path_end endpoint]]]
  if {$class eq ""} {
    lappend unclassified "$name ([lindex $kind_pin 0])"
    continue
  }
  dict lappend members $class [list $slack $name $path_end]
  dict lappend details [list $class [detail $class $path_end $kind_pin]] [list $slack $name $path_end]
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] endpoints fit no class, such as [lrange $unclassified 0 9]"
}

# Endpoints, failing endpoints, worst slack, TNS and the worst record of a list of {slack name path_end}
proc summary {records} {
  set failing 0
  set total 0.0
  set worst ""
  foreach record $records {
    set slack [lindex $record 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $record
    }
  }
  list [llength $records] $failing [lindex $worst 0] $total $worst
}

puts ""
puts [format "%s at %s with %s and %s" $check_name $corner [file tail $sdc] [file tail $spef]]
puts [format "WNS %.1f ps (worst slack %+.1f ps)" $wns $worst]
puts [format "TNS %.1f ps" $tns]
puts [format "failing endpoints %d of %d timed" $failing [dict size $worst_end]]

puts ""
puts [format "%-34s %9s %7s %9s %10s  %s" class endpoints failing "worst ps" "TNS ps" "worst endpoint"]
foreach {class wanted patterns} $classes {
  if {![dict exists $members $class]} {
    puts [format "%-34s %9d %7d %9s %10s" [dict get $titles $class] 0 0 - -]
    continue
  }
  lassign [summary [dict get $members $class]] count class_failing class_worst total record
  puts [format "%-34s %9d %7d %+9.1f %10.1f  %s" [dict get $titles $class] $count $class_failing $class_worst \
    $total [lindex $record 1]]
}

# The worst details of each class; every macro group of the SRAM paths
foreach {class wanted patterns} $classes {
  set rows {}
  dict for {key records} $details {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [lindex $key 1] {*}[summary $records]]
    }
  }
  if {![llength $rows]} continue
  set rows [lsort -real -index 3 $rows]
  set shown [expr {$class eq "sram" ? [llength $rows] : min(8, [llength $rows])}]
  puts ""
  puts "[dict get $titles $class], worst $shown of [llength $rows] by [expr {$class eq "sram" ? \
    "macro and schedule group (planned offset at the slow corner)" : "path"}]"
  foreach row [lrange $rows 0 $shown-1] {
    lassign $row key count row_failing row_worst total
    puts [format "  %-58s %7d %7d %+9.1f %10.1f" $key $count $row_failing $row_worst $total]
  }
}

# Failing endpoints of each class, worst first
set listed 20
foreach {class wanted patterns} $classes {
  if {![dict exists $members $class]} continue
  set failing_records [lsort -real -index 0 [lmap record [dict get $members $class] {
    if {[lindex $record 0] >= 0} continue
    set record
  }]]
  if {![llength $failing_records]} continue
  puts ""
  puts "[dict get $titles $class], failing endpoints (worst [expr {min($listed, [llength $failing_records])}] of\
    [llength $failing_records]): slack ps, endpoint, startpoint"
  foreach record [lrange $failing_records 0 $listed-1] {
    lassign $record slack name path_end
    puts [format "  %+8.1f  %s  from %s" $slack $name [plain_name [get_property $path_end startpoint]]]
  }
}

# Paths that macros launch, by launching group. Such a path is often not its endpoint's worst, so the classes
# above can hide it.
set launch_groups {}
foreach macro_cell $kit_macros {
  foreach macro [get_cells -quiet -filter "ref_name == $macro_cell" *] {
    set pin [$macro find_pin rclk]
    if {$pin eq "NULL"} {
      set pin [$macro find_pin clk]
    }
    if {$pin eq "NULL"} {
      fail "macro [plain_name $macro] has neither rclk nor clk"
    }
    lassign [schedule_group [plain_name $pin]] group offset
    set key [expr {$group eq "-" ? "unscheduled ([bank [plain_name $pin]])" : [format "%s %+d ps" $group $offset]}]
    dict lappend launch_groups $key $pin
  }
}
if {![dict size $launch_groups]} {
  fail "no macro found"
}
puts ""
puts "paths from macros, by launching group: macros, endpoints reached, failing, worst ps, worst endpoint"
dict for {key pins} $launch_groups {
  set paths [find_timing_paths -path_delay $kind -from $pins -group_path_count $endpoint_count -endpoint_path_count 1]
  set reached {}
  foreach path_end $paths {
    set name [plain_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $reached $name] || $slack < [dict get $reached $name]} {
      dict set reached $name $slack
    }
  }
  if {![dict size $reached]} {
    fail "no timed path from the macros of $key"
  }
  set group_failing 0
  set group_worst ""
  dict for {name slack} $reached {
    if {$slack < 0} {
      incr group_failing
    }
    if {$group_worst eq "" || $slack < [lindex $group_worst 0]} {
      set group_worst [list $slack $name]
    }
  }
  puts [format "  %-36s %3d %9d %7d %+9.1f  %s" $key [llength $pins] [dict size $reached] $group_failing \
    {*}$group_worst]
}

# Worst path of each class; for hold only the worst path of all
set reported {}
if {$kind eq "max"} {
  foreach {class wanted patterns} $classes {
    if {[dict exists $members $class]} {
      lappend reported [dict get $titles $class] [lindex [summary [dict get $members $class]] 4]
    }
  }
} else {
  set all {}
  dict for {class records} $members {
    lappend all {*}$records
  }
  lappend reported "all classes" [lindex [summary $all] 4]
}
foreach {title record} $reported {
  lassign $record slack name path_end
  puts ""
  puts "== worst $check_name path: $title"
  set end_pin [get_property $path_end endpoint]
  set to [expr {[$end_pin is_top_level_port] ? [get_ports [get_full_name $end_pin]] : $end_pin}]
  report_checks -path_delay $kind -to $to -path_group [$path_end path_group_name] -group_path_count 1 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

puts [format "RESULT %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints of %d, worst slack %+.1f ps" $check $wns \
  $tns $failing [dict size $worst_end] $worst]

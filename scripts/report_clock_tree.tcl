# core_clk insertion delay and skew outside the scheduled groups, at the slow and fast corners, and the other trees

source flow/timing_session.tcl
source flow/clock_arrivals.tcl
source flow/skew_schedule.tcl

set insertion_limit 350.0
set skew_limit 80.0
# The root net's load may not rise above release 3.0's (17.40 fF on run r26's layout), since every register's
# insertion delay grows with it
set root_load_limit 17.40

set sinks [clock_sinks core_clk]
set members [schedule_members $skew_schedule]
set macro_pins [macro_clock_pins]
set offsets [dict create]
foreach entry $skew_schedule {
  lassign $entry group query offset
  dict set offsets $group $offset
}
if {[llength $sinks] < 1000} {
  utl::error FLW 950 "core_clk reaches only [llength $sinks] sinks"
}

set failures {}
puts [format "%-6s %7s %9s %9s %9s %8s %-s" corner sinks earliest mean latest skew "latest sink"]
foreach corner {slow fast} {
  set arrivals [sink_arrivals $sinks $corner core_clk]
  if {[dict size $arrivals] != [llength $sinks]} {
    set missing {}
    foreach pin $sinks {
      if {![dict exists $arrivals [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
    lappend failures "$corner: no core_clk arrival at [llength $missing] sinks: [lrange $missing 0 4]"
  }
  set reference [reference_arrival $arrivals $members $macro_pins]

  # Skew over the unscheduled sinks, macros included. Insertion over all sinks, each scheduled one less its
  # planned offset.
  set earliest 1e9
  set latest -1e9
  set insertion -1e9
  set latest_sink ""
  dict for {name time} $arrivals {
    if {[dict exists $members $name]} {
      set insertion [expr {max($insertion, $time - [dict get $offsets [dict get $members $name]])}]
      continue
    }
    set insertion [expr {max($insertion, $time)}]
    if {$time > $latest} {
      set latest $time
      set latest_sink $name
    }
    set earliest [expr {min($earliest, $time)}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "%-6s %7d %9.1f %9.1f %9.1f %8.1f %s" $corner [dict size $arrivals] $earliest $reference $latest \
    $skew $latest_sink]
  puts [format "%-6s insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
  if {$insertion > $insertion_limit} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $corner $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps" $corner $skew $skew_limit]
  }

  # Earliest sinks, for the diagnosis of a miss
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  set unscheduled {}
  foreach {name time} $ranked {
    if {![dict exists $members $name]} {
      lappend unscheduled [format "%s %.1f" $name $time]
    }
  }
  puts "  earliest: [join [lrange $unscheduled 0 2] {, }]"
  puts "  latest:   [join [lrange $unscheduled end-2 end] {, }]"
}

# Clock gates' clock pins, which sign-off's slew check of register clock pins leaves out, are held to the 70 ps at
# the slow corner that the clock scripts keep at the taps for sign-off's 60 ps at the typical one.
set gate_slew_limit 70.0
set gate_count 0
set gate_slew 0.0
set gate_worst ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gate_count
  set slew [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] slew_max]
  if {$slew > $gate_slew} {
    set gate_slew $slew
    set gate_worst [$inst getName]
  }
}
if {!$gate_count} {
  lappend failures "no clock gate found"
} else {
  puts [format "clock gates: %d, slowest clock edge %.1f ps at the slow corner, at %s" $gate_count $gate_slew \
    $gate_worst]
  if {$gate_slew > $gate_slew_limit} {
    lappend failures [format "clock gate %s: clock slew %.1f ps over %.0f ps" $gate_worst $gate_slew $gate_slew_limit]
  }
}

# Load of the root net, which the macro chains share with the tree
set root_mux [[ord::get_db_block] findInst u_core_clock_mux.u_mux]
if {$root_mux eq "NULL"} {
  lappend failures "the root multiplexer u_core_clock_mux.u_mux is missing"
} else {
  set root_net [[$root_mux getFirstOutput] getNet]
  sta::redirect_string_begin
  report_net -digits 2 [get_nets [$root_net getName]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: *([0-9.]+)-([0-9.]+)} $text -> root_low root_high]} {
    lappend failures "no capacitance for the root net [$root_net getName]"
  } else {
    puts [format "root net %s: %d loads, %.2f fF" [$root_net getName] [expr {[llength [$root_net getITerms]] - 1}] \
      $root_high]
    if {$root_high > $root_load_limit} {
      lappend failures [format "root net %s: %.2f fF over %.2f fF" [$root_net getName] $root_high $root_load_limit]
    }
  }
}

# Macro clock pins, behind their gates, are held to the same 70 ps
set pin_slew 0.0
set pin_worst ""
foreach name [dict keys $macro_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $pin_slew} {
    set pin_slew $slew
    set pin_worst $name
  }
}
puts [format "macro clock pins: %d, slowest clock edge %.1f ps at the slow corner, at %s" [dict size $macro_pins] \
  $pin_slew $pin_worst]
if {$pin_slew > $gate_slew_limit} {
  lappend failures [format "macro clock pin %s: slew %.1f ps over %.0f ps" $pin_worst $pin_slew $gate_slew_limit]
}

# The other trees, for the record. Each has a root multiplexer like core_clk's, and sign-off limits their skew.
puts ""
puts [format "%-8s %-6s %7s %9s %9s %8s" clock corner sinks earliest latest skew]
foreach clock {smp_clk hclk scan_clk} {
  set clock_sinks [clock_sinks $clock]
  if {![llength $clock_sinks]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  foreach corner {slow fast} {
    set arrivals [sink_arrivals $clock_sinks $corner $clock]
    if {[dict size $arrivals] != [llength $clock_sinks]} {
      lappend failures "$corner: $clock arrives at [dict size $arrivals] of [llength $clock_sinks] sinks"
      continue
    }
    set times [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %-6s %7d %9.1f %9.1f %8.1f" $clock $corner [llength $times] $earliest $latest \
      [expr {$latest - $earliest}]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 951 "core_clk tree misses its limits"
}
puts "core_clk tree within ${insertion_limit} ps insertion and ${skew_limit} ps skew, root net within ${root_load_limit} fF, clock gates and macro clock pins within ${gate_slew_limit} ps slew"

# Arrivals of the scheduled core_clk groups against the skew schedule, at the slow and fast corners

source flow/timing_session.tcl
source flow/clock_arrivals.tcl
source flow/skew_schedule.tcl

set sinks [clock_sinks core_clk]
set members [schedule_members $skew_schedule]
set macro_pins [macro_clock_pins]
set failures {}

# Every offset within the limit, every group matching something
foreach entry $skew_schedule {
  lassign $entry group query offset
  if {abs($offset) > $skew_schedule_limit} {
    lappend failures "$group: planned offset $offset ps exceeds $skew_schedule_limit ps"
  }
  if {![llength [get_pins -quiet $query]]} {
    lappend failures "$group: no pin matches $query"
  }
}

# The plan holds at the slow corner. At the fast corner each offset is scaled by the ratio of the mean
# arrivals, since it is built from cell and wire delay, and is reported only.
set slow_reference ""
foreach corner {slow fast} {
  set arrivals [sink_arrivals $sinks $corner core_clk]
  set reference [reference_arrival $arrivals $members $macro_pins]
  if {$corner eq "slow"} {
    set slow_reference $reference
  }
  set scale [expr {$reference / $slow_reference}]
  puts [format "\n%s corner, mean arrival outside the groups %.1f ps" $corner $reference]
  puts [format "%-16s %5s %8s %8s %8s %8s %8s  %s" group pins plan earliest mean latest "worst" ""]
  foreach entry $skew_schedule {
    lassign $entry group query offset
    set plan [expr {$offset * $scale}]
    set times {}
    foreach pin [get_pins -quiet $query] {
      set name [get_full_name $pin]
      if {![dict exists $arrivals $name]} {
        lappend failures "$group: $name has no core_clk arrival at the $corner corner"
        continue
      }
      lappend times [expr {[dict get $arrivals $name] - $reference}]
    }
    if {![llength $times]} continue
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [expr {max(abs($earliest - $plan), abs($latest - $plan))}]
    set verdict ""
    if {$corner eq "slow"} {
      set verdict [expr {$worst > $skew_schedule_tolerance ? "MISS" : "ok"}]
      if {$verdict eq "MISS"} {
        lappend failures [format "%s lands %.1f ps from its plan of %+d ps" $group $worst $offset]
      }
    }
    puts [format "%-16s %5d %+8.1f %+8.1f %+8.1f %+8.1f %8.1f  %s" $group [llength $times] $plan $earliest $mean \
      $latest $worst $verdict]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 960 "skew schedule missed"
}
puts "\nevery scheduled group within $skew_schedule_tolerance ps of plan at the slow corner"

# Clock arrivals at the sinks of a clock, for the clock scripts and their reports

# Midway between the early and late arrival of the rising edge at a pin, in ps, or "" where the clock does not
# reach it. OpenROAD's report_arrival can't be caught in a variable, so there the timer's paths are read.
proc clock_arrival {pin corner clock} {
  if {[info commands ::sta::set_input_delay_cmd] ne ""} {
    return [clock_arrival_paths $pin $corner $clock]
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_arrival_paths {pin corner clock} {
  if {![info exists ::clock_arrival_timed]} {
    sta::worst_slack_cmd max
    set ::clock_arrival_timed 1
  }
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_corner path_clock mark]} continue
      if {$path_corner ne $corner || $path_clock ne $clock || $mark ne "^"} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the registers and macros that a clock reaches
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Members of each scheduled group as a dict of full pin name to group
proc schedule_members {schedule} {
  set members {}
  foreach entry $schedule {
    lassign $entry group query
    foreach pin [get_pins $query] {
      dict set members [get_full_name $pin] $group
    }
  }
  return $members
}

# Arrival of every sink at one corner as a dict of full pin name to ps
proc sink_arrivals {sinks corner clock} {
  set arrivals {}
  foreach pin $sinks {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# Clock pins of the macros as a dict of full pin name to 1
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

# Mean arrival at the registers outside the scheduled groups. Macros are left out, as in the port budgets.
proc reference_arrival {arrivals members macro_pins} {
  set sum 0.0
  set count 0
  dict for {name time} $arrivals {
    if {[dict exists $members $name] || [dict exists $macro_pins $name]} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    error "no unscheduled register is reached by the clock"
  }
  expr {$sum / $count}
}

# Timed path ends of the flow's constraints and of each sign-off mode, compared
#
# A session (PATHS_SESSION set) reads the final layout, its slow-corner parasitics and one set of constraints, and
# writes every path end that has a setup or a hold check: each input pin of a register, clock gate, latch or macro
# other than its clock, each output port, and each input port that starts a timed path. The report (PATHS_SESSION
# unset) reads the session files of the flow and of the three modes and sorts every end by the set of them that
# time it. An end that a sign-off mode times and the flow does not, or that the flow times and no sign-off mode
# does, fails unless PATHS_REASONS gives a reason for its kind. So does an end that one of the four alone times.
source flow/kit_views.tcl

set check "mode paths"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc read_file {name} {
  if {![file readable $name]} {
    fail "$name can't be read"
  }
  set channel [open $name]
  set content [read -nonewline $channel]
  close $channel
  return $content
}

# Kind of an end: the cell's family and the pin's name, with clock gates apart and every macro input as one kind.
# Ports by direction.
proc end_kind {master pin} {
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  if {[string match fake* $master]} {
    return "macro input"
  }
  return "[regsub {x[0-9p]+_ASAP7.*$} $master {}] $pin"
}

if {[info exists ::env(PATHS_SESSION)] && $::env(PATHS_SESSION) ne ""} {
  set sdc $::env(PATHS_SDC)
  set spef $::env(PATHS_SPEF)
  read_file $sdc
  read_file $spef
  read_kit_liberty SS "" $::env(SEQUENTIAL_DIR)
  source [file join [file dirname [info script]] read_layout.tcl]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  set ends {}
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {!([$master isBlock] || [$master findMTerm CLK] ne "NULL")} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "CLK" || [regexp {^[rw]?clk$} $pin_name]} continue
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {![llength $pin]} {
        fail "the timer does not find [$inst getName]/$pin_name"
      }
      incr counted
      foreach {side property} {setup slack_max hold slack_min} {
        if {[get_property $pin $property] < 1e6} {
          lappend ends [list $side [end_kind $name $pin_name] [$inst getName]/$pin_name]
        }
      }
    }
  }
  foreach port [all_outputs] {
    incr counted
    foreach {side property} {setup slack_max hold slack_min} {
      if {[get_property [sta::get_port_pin $port] $property] < 1e6} {
        lappend ends [list $side "output port" [get_full_name $port]]
      }
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk smp_clk hclk scan_clk}} continue
    incr counted
    foreach {side delay} {setup max hold min} {
      if {[llength [find_timing_paths -from $port -path_delay $delay -group_path_count 1]]} {
        lappend ends [list $side "input port" [get_full_name $port]]
      }
    }
  }
  if {!$counted || ![llength $ends]} {
    fail "no timed end in $sdc"
  }
  set channel [open $::env(PATHS_SESSION).part w]
  puts $channel [join $ends \n]
  close $channel
  file rename -force $::env(PATHS_SESSION).part $::env(PATHS_SESSION)
  puts "[llength $ends] timed ends of $counted in [file tail $sdc]"
  exit 0
}

# Report. Sessions are named flow, func, shift and capture.
set sessions {flow func shift capture}
set signoff_modes {func shift capture}
set timed {}
set kinds {}
foreach session $sessions {
  set file $::env(PATHS_DIR)/$session.ends
  set lines [split [read_file $file] \n]
  if {[llength $lines] < 1000} {
    fail "$file holds [llength $lines] ends, too few for this design"
  }
  foreach line $lines {
    if {[llength $line] != 3} {
      fail "$file: can't read '$line'"
    }
    lassign $line side kind name
    dict lappend timed [list $side $name] $session
    dict set kinds [list $side $name] $kind
  }
}

# Reasons by the set of sessions and the kind of end: "sessions | side | kind | reason" on each line
set reasons {}
foreach line [split [read_file $::env(PATHS_REASONS)] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [lmap field [split $line |] { string trim $field }]
  if {[llength $fields] != 4 || [lindex $fields 3] eq ""} {
    fail "$::env(PATHS_REASONS): can't read '$line'"
  }
  lassign $fields where side kind reason
  dict set reasons [list [lsort $where] $side $kind] $reason
}

# Ends by signature: the sessions that time them, side and kind. A port that not all four time is a kind of its
# own, so that its reason names it.
set groups {}
foreach key [dict keys $timed] {
  set where [lsort -unique [dict get $timed $key]]
  set kind [dict get $kinds $key]
  if {[string match "* port" $kind] && [llength $where] < [llength $sessions]} {
    append kind " [lindex $key 1]"
  }
  dict lappend groups [list $where [lindex $key 0] $kind] [lindex $key 1]
}

set used {}
set failed 0
puts [format "%-28s %-6s %-22s %7s  %s" "timed in" side kind ends example]
foreach signature [lsort [dict keys $groups]] {
  lassign $signature where side kind
  set names [dict get $groups $signature]
  set in_signoff [llength [lmap mode $where { expr {$mode in $signoff_modes ? $mode : [continue]} }]]
  set rule ""
  if {"flow" ni $where} {
    set rule "timed in sign-off but not in the flow"
  } elseif {!$in_signoff} {
    set rule "timed in the flow but in no sign-off mode"
  } elseif {[llength $where] == 2 && $in_signoff == 1 && [llength $signoff_modes] > 1} {
    set rule "timed in one sign-off mode alone"
  }
  set reason_key [list [lsort $where] $side $kind]
  set note ""
  if {$rule ne ""} {
    if {[dict exists $reasons $reason_key]} {
      set note "  ($rule: [dict get $reasons $reason_key])"
      dict set used $reason_key 1
    } else {
      set note "  FAIL $rule, with no reason"
      set failed 1
    }
  }
  puts [format "%-28s %-6s %-22s %7d  %s%s" [join $where +] $side $kind [llength $names] [lindex [lsort $names] 0] \
    $note]
}

# A reason that fits no end is out of date
foreach key [dict keys $reasons] {
  if {![dict exists $used $key]} {
    puts "FAIL $check: the reason for [join [lindex $key 0] +] [lindex $key 1] [lindex $key 2] fits no end"
    set failed 1
  }
}
if {$failed} {
  puts "FAIL $check: see the lines above"
  exit 1
}
set total [dict size $timed]
puts "PASS mode paths: $total timed ends; every end that one of the flow and the three modes times alone, or that\
  the flow and sign-off don't both time, has a reason"

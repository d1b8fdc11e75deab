# Hold buffers by the class of path they sit on, with their area and, given parasitics, the worst fast-corner hold
source flow/kit_views.tcl

set check "hold classes"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Timing views go in ahead of the layout, so that the timer links every cell
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "parasitics $spef can't be read"
  }
  read_kit_liberty FF
}
source [file join [file dirname [info script]] read_layout.tcl]
source flow/skew_schedule.tcl
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Flops, latches and clock gates all have a CLK pin in this library
proc is_register {master} {
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Functional clocks that reach a clock net, traced back through clock gates, multiplexers and buffers. scan_clk
# reaches every register too and is left out.
proc clock_roots {net} {
  set id [$net getId]
  if {[info exists ::clock_memo($id)]} {
    return $::clock_memo($id)
  }
  set ::clock_memo($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {core_clk smp_clk hclk}} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [[$inst findITerm CLK] getNet]]
    } else {
      set inputs [input_nets $inst]
    }
    foreach input $inputs {
      lappend found {*}[clock_roots $input]
    }
  }
  set ::clock_memo($id) [lsort -unique $found]
}

# Clock pin that captures a register or macro input pin. The FIFO macro writes on wclk and reads on rclk.
proc capture_pin {inst pin} {
  if {![[$inst getMaster] isBlock]} {
    return [$inst findITerm CLK]
  }
  set clock [$inst findITerm [string index $pin 0]clk]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk]
  }
  return $clock
}

# Scheduled group of a clock pin, or "-"
set schedule_patterns {}
foreach entry $skew_schedule {
  lassign $entry group query
  foreach pattern $query {
    lappend schedule_patterns $pattern $group
  }
}
proc schedule_group {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach {pattern group} $::schedule_patterns {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return -
}

# Register or macro pin as "kind group clock". Kinds: scan (SI, or D of a lockup latch), enable (SE), gate
# (clock-gate enable), sync (first stage of a synchronizer), macro, data.
proc sequential_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set clock [capture_pin $inst $pin]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return [list unclocked - -]
  }
  set roots [join [clock_roots [$clock getNet]] +]
  if {$roots eq ""} {
    set roots -
  }
  set group [schedule_group $clock]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
    set kind scan
  } elseif {$pin eq "SE"} {
    set kind enable
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {sync\.first_stage} [$inst getName]]} {
    set kind sync
  } else {
    set kind data
  }
  list $kind $group $roots
}

# Endpoints of a net, forward through buffers and logic, as a list of "kind group clock"
proc endpoints {net} {
  set id [$net getId]
  if {[info exists ::endpoint_memo($id)]} {
    return $::endpoint_memo($id)
  }
  set ::endpoint_memo($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port - -]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
      lappend found [sequential_pin $iterm]
    } else {
      foreach output [output_nets $inst] {
        lappend found {*}[endpoints $output]
      }
    }
  }
  set ::endpoint_memo($id) [lsort -unique $found]
}

# Startpoints of a net, back through buffers and logic, as a list of "kind group clock". Kinds: register,
# macro, port, constant.
proc startpoints {net} {
  set id [$net getId]
  if {[info exists ::startpoint_memo($id)]} {
    return $::startpoint_memo($id)
  }
  set ::startpoint_memo($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port - -]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
      # Read data leaves a macro on rclk or clk
      set clock [expr {[$master isBlock] ? [capture_pin $inst r] : [$inst findITerm CLK]}]
      set roots [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [join [clock_roots [$clock getNet]] +]}]
      set kind [expr {[$master isBlock] ? "macro" : "register"}]
      set group [expr {$clock eq "NULL" ? "-" : [schedule_group $clock]}]
      lappend found [list $kind $group [expr {$roots eq "" ? "-" : $roots}]]
    } else {
      set inputs [input_nets $inst]
      if {![llength $inputs]} {
        lappend found [list constant - -]
      }
      foreach input $inputs {
        lappend found {*}[startpoints $input]
      }
    }
  }
  set ::startpoint_memo($id) [lsort -unique $found]
}

# Class of a buffer from the endpoints and startpoints of the paths through it, or "" where it has none or
# an endpoint has no functional clock. The first rule that fits wins:
#   crossing   from an input port, to an output port, into a synchronizer, or between functional clocks
#   macro      into an SRAM pin
#   scan       into scan inputs alone
#   scheduled  into a register of a scheduled group
#   other      the rest, by clock
proc classify {ends starts} {
  set launch {}
  set capture {}
  set kinds {}
  set grouped 0
  foreach end $ends {
    lassign $end kind group clock
    if {$kind eq "unclocked" || ($kind ne "port" && $clock eq "-")} {
      return ""
    }
    lappend kinds $kind
    if {$kind ne "port"} {
      lappend capture {*}[split $clock +]
    }
    if {$group ne "-"} {
      set grouped 1
    }
  }
  set from_port 0
  foreach start $starts {
    lassign $start kind group clock
    if {$kind eq "port"} {
      set from_port 1
    } elseif {$kind ne "constant" && $clock ne "-"} {
      lappend launch {*}[split $clock +]
    }
  }
  set kinds [lsort -unique $kinds]
  set clocks [lsort -unique [concat $launch $capture]]
  if {![llength $kinds] || ![llength $launch] && !$from_port} {
    return ""
  }
  if {$from_port || "port" in $kinds || "sync" in $kinds || [llength $clocks] > 1} {
    return crossing
  }
  if {"macro" in $kinds} {
    return macro
  }
  if {$kinds eq "scan"} {
    return scan
  }
  if {$grouped} {
    return scheduled
  }
  return "other [lindex $clocks 0]"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

# Standard cells without fill, decap and taps, and the hold buffers that timing repair named hold1, hold2 and so on
set cell_area 0.0
set hold_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {[is_hold_buffer $inst]} {
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  fail "no instance named hold<N>, so no hold buffer to classify"
}

# Each buffer traced back to the net ahead of its chain, and forward to its endpoints
interp recursionlimit {} 20000
set records {}
foreach inst $buffers {
  set net [[$inst findITerm A] getNet]
  set steps 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    if {[incr steps] > [llength $buffers]} {
      fail "[$inst getName] sits in a loop of hold buffers"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    fail "[$inst getName] has an open input"
  }
  set output [[$inst findITerm Y] getNet]
  set ends [expr {$output eq "NULL" ? {} : [endpoints $output]}]
  lappend records [list $inst [classify $ends [startpoints $net]] [$net getName]]
}

# Worst hold slack through each buffer at the fast corner. Parasitics that leave a driver partly annotated, or
# a hold buffer bare, belong to another layout.
set timed [expr {$spef ne ""}]
if {$timed} {
  read_spef $spef
  set ::clock_tree_built 1
  set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/vmg_func.sdc"}]
  read_sdc $sdc
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count for $spef"
  }
  set bare [lsearch -all -inline -regexp [split $annotation \n] {^\s*hold[0-9]+/}]
  if {$partial || [llength $bare]} {
    fail "$spef does not fit $design ($partial drivers partly annotated, [llength $bare] hold buffers bare)"
  }
  foreach record $records {
    set pin [get_pins [[lindex $record 0] getName]/Y]
    dict set slack [lindex $record 0] [expr {[get_property $pin slack_min] * 1.0}]
  }
}

# Table by class, in the order of the rules
set titles {crossing "crossings and ports" macro "macro inputs" scan "scan links" scheduled "scheduled groups"}
set unclassified {}
set count {}
set area {}
set chains {}
set worst {}
set timed_count 0
foreach record $records {
  lassign $record inst class chain
  if {$class eq ""} {
    lappend unclassified [$inst getName]
    continue
  }
  dict incr count $class
  dict set chains $class $chain 1
  if {![dict exists $area $class]} {
    dict set area $class 0.0
  }
  dict set area $class [expr {[dict get $area $class] + [cell_area $inst]}]
  if {$timed && [dict get $slack $inst] < 1e6} {
    if {![dict exists $worst $class] || [dict get $slack $inst] < [dict get $worst $class]} {
      dict set worst $class [dict get $slack $inst]
    }
    incr timed_count
  }
}
set order [concat [dict keys $titles] [lsort [lsearch -all -inline -glob [dict keys $count] other*]]]

set header [format "%-20s %8s %7s %10s %9s %9s" class buffers chains "area um2" "of cells" "of hold"]
puts [expr {$timed ? [format "%s %12s" $header "worst hold"] : $header}]
foreach class $order {
  if {![dict exists $count $class]} continue
  set title [expr {[dict exists $titles $class] ? [dict get $titles $class] : $class}]
  set worst_text ""
  if {$timed} {
    set worst_text [expr {[dict exists $worst $class] ? [format "%+.1f ps" [dict get $worst $class]] : "not timed"}]
  }
  set class_area [dict get $area $class]
  puts [string trimright [format "%-20s %8d %7d %10.1f %8.2f%% %8.1f%% %12s" $title [dict get $count $class] \
    [dict size [dict get $chains $class]] $class_area [expr {100.0 * $class_area / $cell_area}] \
    [expr {100.0 * $class_area / $hold_area}] $worst_text]]
}
puts [format "%-20s %8d %7s %10.1f %8.2f%%" total [llength $records] "" $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
if {$timed} {
  set untimed [expr {[llength $records] - $timed_count}]
  puts "hold slack at the fast corner through each buffer, [file tail $sdc] and [file tail $spef];\
    $untimed buffers lie on no path timed for hold there"

  # The untimed buffers by class, and their names with HOLD_UNTIMED, so that the runs of both modes can be compared
  set untimed_class {}
  set names {}
  foreach record $records {
    lassign $record inst class
    if {[dict get $slack $inst] >= 1e6} {
      dict incr untimed_class [expr {$class eq "" ? "none" : $class}]
      lappend names "[$inst getName] $class"
    }
  }
  dict for {class number} $untimed_class {
    puts "untimed $class $number"
  }
  if {[info exists ::env(HOLD_UNTIMED)] && $::env(HOLD_UNTIMED) ne ""} {
    set channel [open $::env(HOLD_UNTIMED) w]
    puts $channel [join $names \n]
    close $channel
  }
}

if {[llength $unclassified]} {
  fail "[llength $unclassified] of [llength $records] hold buffers fit no class, [lrange $unclassified 0 9]"
}
if {[info exists ::env(HOLD_AREA_LIMIT)] && $::env(HOLD_AREA_LIMIT) ne ""} {
  if {$hold_area > $::env(HOLD_AREA_LIMIT)} {
    fail [format "hold buffers take %.1f um2, over the limit of %s um2" $hold_area $::env(HOLD_AREA_LIMIT)]
  }
  puts [format "hold buffer area %.1f um2 within %s um2" $hold_area $::env(HOLD_AREA_LIMIT)]
}
puts "PASS hold classes: [llength $records] hold buffers in [dict size $count] classes, [format %.2f%% \
  [expr {100.0 * $hold_area / $cell_area}]] of standard-cell area"

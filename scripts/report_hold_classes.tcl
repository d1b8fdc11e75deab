# Hold buffers by the class of path they sit on, with their area and, given parasitics, the worst fast-corner hold
source flow/kit_views.tcl

set check "hold classes"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Timing views go in ahead of the layout, so that the timer links every cell. Each run is one session of one mode
# at the fast corner alone, because a session with several corners gives the fast one slow delays.
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "parasitics $spef can't be read"
}
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/vmg_func.sdc"}]
if {![file readable $sdc]} {
  fail "constraints $sdc can't be read"
}
read_kit_liberty FF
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

# Input ports in the fan-in of a net, back through logic to registers and macros
proc source_ports {net} {
  set id [$net getId]
  if {[info exists ::source_memo($id)]} {
    return $::source_memo($id)
  }
  set ::source_memo($id) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register [$inst getMaster]]} continue
    foreach input [input_nets $inst] {
      lappend found {*}[source_ports $input]
    }
  }
  set ::source_memo($id) [lsort -unique $found]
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

interp recursionlimit {} 20000

# Worst hold slack through each buffer at the fast corner. Parasitics that leave a driver partly annotated, or
# a hold buffer bare, belong to another layout.
set timed [expr {$spef ne ""}]
if {$timed} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {$timed} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count for $spef"
  }
  set bare [lsearch -all -inline -regexp [split $annotation \n] {^\s*hold[0-9]+/}]
  if {$partial || [llength $bare]} {
    fail "$spef does not fit $design ($partial drivers partly annotated, [llength $bare] hold buffers bare)"
  }
}

# Input ports that case analysis holds in this mode
set constant_ports {}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  }
}

# Why a buffer lies on no path timed for hold here, or "" where the timer shows no reason
proc untimed_reason {inst} {
  set pin [get_pins [$inst getName]/Y]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set ports {}
    foreach port [source_ports [[$inst findITerm A] getNet]] {
      if {$port in $::constant_ports} {
        lappend ports $port
      }
    }
    return [expr {[llength $ports] ? "constant by case analysis on [join $ports +]" : "constant"}]
  }
  foreach path [find_timing_paths -through $pin -path_delay max] {
    set ends {}
    foreach {point clock} {startpoint startpoint_clock endpoint endpoint_clock} {
      set object [get_property $path $clock]
      lappend ends [expr {$object in {"" NULL} ? [get_full_name [get_property $path $point]] : [get_name $object]}]
    }
    return "hold cut from [lindex $ends 0] to [lindex $ends 1]"
  }
  return ""
}

set slack {}
set reasons {}
foreach inst $buffers {
  dict set slack $inst [expr {[get_property [get_pins [$inst getName]/Y] slack_min] * 1.0}]
  if {[dict get $slack $inst] >= 1e6} {
    dict set reasons $inst [untimed_reason $inst]
  }
}

# A session of another mode leaves its slack and reasons by buffer name for the report, and stops here
if {[info exists ::env(HOLD_SESSION)] && $::env(HOLD_SESSION) ne ""} {
  set timing {}
  foreach inst $buffers {
    set reason [expr {[dict exists $reasons $inst] ? [dict get $reasons $inst] : ""}]
    dict set timing [$inst getName] [list [dict get $slack $inst] $reason]
  }
  set channel [open $::env(HOLD_SESSION).part w]
  puts $channel [list [file tail $sdc] [file tail $spef] $timing]
  close $channel
  file rename -force $::env(HOLD_SESSION).part $::env(HOLD_SESSION)
  puts "[llength $buffers] hold buffers timed in [file tail $sdc], [dict size $reasons] of them untimed"
  exit 0
}

# Each buffer traced back to the net ahead of its chain, and forward to its endpoints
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

# Table by class, in the order of the rules
set titles {crossing "crossings and ports" macro "macro inputs" scan "scan links" scheduled "scheduled groups"}
set unclassified {}
set count {}
set area {}
set chains {}
set worst {}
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
set untimed {}
foreach record $records {
  if {[dict get $slack [lindex $record 0]] >= 1e6} {
    lappend untimed $record
  }
}
if {$timed} {
  puts "hold slack at the fast corner through each buffer, [file tail $sdc] and [file tail $spef];\
    [llength $untimed] buffers lie on no path timed for hold there"
} else {
  puts "hold checks at the fast corner without parasitics, [file tail $sdc];\
    [llength $untimed] buffers lie on no path timed for hold there"
}
set untimed_class {}
foreach record $untimed {
  set class [lindex $record 1]
  dict incr untimed_class [expr {$class eq "" ? "none" : $class}]
}
dict for {class number} $untimed_class {
  puts "untimed $class $number"
}

# Timing of the same buffers from the session of another mode
proc session_timing {mode variable} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$file eq "" || ![file readable $file]} {
    fail "no $mode-mode timing in '$file'"
  }
  set channel [open $file]
  set content [read $channel]
  close $channel
  if {[catch {dict size [lindex $content 2]} size] || $size != [llength $::buffers]} {
    fail "$file does not time the [llength $::buffers] hold buffers of $::design"
  }
  foreach inst $::buffers {
    if {![dict exists [lindex $content 2] [$inst getName]]} {
      fail "$file does not time [$inst getName]"
    }
  }
  return $content
}
lassign [session_timing shift HOLD_SHIFT_TIMING] shift_sdc shift_spef shift_timing
lassign [session_timing capture HOLD_CAPTURE_TIMING] capture_sdc capture_spef capture_timing
lassign [session_timing flow HOLD_FLOW_TIMING] flow_sdc flow_spef flow_timing

# scan_en's tree: buffers and inverters forward from the port
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  fail "no net on port scan_en"
}
set tree {}
set nets [list [$scan_enable getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $tree $inst] || [$master isBlock] || [is_register $master]} continue
    if {[llength [input_nets $inst]] == 1} {
      dict set tree $inst 1
      lappend nets {*}[output_nets $inst]
    }
  }
}

# Untimed buffers by the sign-off mode that times their hold: shift, else capture, else none of the three
set groups {shift "shift mode" capture "capture mode" none "no sign-off mode"}
set group_count {}
set group_area {}
set group_chains {}
set group_worst {}
set cuts {}
set capture_reasons {}
set none_reasons {}
set ungrouped {}
set names {}
foreach group [dict keys $groups] {
  dict set group_count $group 0
  dict set group_area $group 0.0
  dict set group_chains $group {}
}
foreach record $untimed {
  lassign $record inst class chain
  set name [$inst getName]
  set reason [dict get $reasons $inst]
  lassign [dict get $shift_timing $name] shift_slack shift_reason
  lassign [dict get $capture_timing $name] capture_slack capture_reason
  if {$shift_slack < 1e6} {
    set group shift
    set value $shift_slack
    dict incr cuts [expr {$reason eq "" ? "no check" : $reason}]
  } elseif {$capture_slack < 1e6} {
    set group capture
    set value $capture_slack
    set where [expr {[dict exists $tree $inst] ? "on scan_en's tree" : "off scan_en's tree"}]
    dict lappend capture_reasons "$where: $reason in [file tail $sdc], $shift_reason in $shift_sdc" $name
  } elseif {$reason ne "" && $shift_reason ne "" && $capture_reason ne ""} {
    set group none
    set value Inf
    set modes [lsort -unique [list $reason $shift_reason $capture_reason]]
    if {[llength $modes] == 1} {
      dict lappend none_reasons "$reason in all three modes" $name
    } else {
      dict lappend none_reasons "$reason in [file tail $sdc], $shift_reason in $shift_sdc,\
        $capture_reason in $capture_sdc" $name
    }
  } else {
    set modes [concat [expr {$reason eq "" ? [file tail $sdc] : {}}] [expr {$shift_reason eq "" ? $shift_sdc : {}}] \
      [expr {$capture_reason eq "" ? $capture_sdc : {}}]]
    lappend ungrouped "$name (unconstrained in [join $modes { and }])"
    continue
  }
  dict incr group_count $group
  dict set group_area $group [expr {[dict get $group_area $group] + [cell_area $inst]}]
  dict set group_chains $group $chain 1
  if {$value < 1e6 && (![dict exists $group_worst $group] || $value < [dict get $group_worst $group])} {
    dict set group_worst $group $value
  }
  lappend names "$name $class $group"
}

set header [format "%-20s %8s %7s %10s %9s %9s" "untimed group" buffers chains "area um2" "of cells" "of hold"]
puts [expr {$timed ? [format "%s %12s" $header "its hold"] : $header}]
foreach {group title} $groups {
  set worst_text ""
  if {$timed} {
    set worst_text [expr {[dict exists $group_worst $group] ? \
      [format "%+.1f ps" [dict get $group_worst $group]] : "not timed"}]
  }
  set group_total [dict get $group_area $group]
  puts [string trimright [format "%-20s %8d %7d %10.1f %8.2f%% %8.1f%% %12s" $title [dict get $group_count $group] \
    [dict size [dict get $group_chains $group]] $group_total [expr {100.0 * $group_total / $cell_area}] \
    [expr {100.0 * $group_total / $hold_area}] $worst_text]]
}

# One line of reasons for each group
set cut_text {}
set other_text {}
dict for {reason number} $cuts {
  if {[regexp {^hold cut from (.*)$} $reason -> pair]} {
    lappend cut_text "$pair ($number)"
  } else {
    lappend other_text "$reason ($number)"
  }
}
if {[dict get $group_count shift]} {
  set functional [concat [expr {[llength $cut_text] ? [list "cut from [join $cut_text {, }]"] : {}}] $other_text]
  puts "shift mode: hold timed in $shift_sdc; in [file tail $sdc] [join $functional {; }]"
}
dict for {reason members} $capture_reasons {
  puts "capture mode: hold timed in $capture_sdc for [llength $members] $reason ([join [lrange $members 0 4] {, }])"
}
dict for {reason members} $none_reasons {
  puts "no sign-off mode: [llength $members], $reason ([join [lrange $members 0 4] {, }])"
}

# Every hold buffer on scan_en's tree against capture's hold slack, with the kinds and clock trees of the pins it
# feeds, and the flow's own slack for comparison
set pin_names {enable "scan enables" gate "clock-gate test enables"}
set tree_buffers [lmap inst $buffers { expr {[dict exists $tree $inst] ? $inst : [continue]} }]
set tree_area 0.0
set tree_worst {}
set tree_flow {}
set enable_ends {}
foreach inst $tree_buffers {
  set tree_area [expr {$tree_area + [cell_area $inst]}]
  lassign [dict get $capture_timing [$inst getName]] value
  if {$value < 1e6 && ($tree_worst eq "" || $value < $tree_worst)} {
    set tree_worst $value
  }
  lassign [dict get $flow_timing [$inst getName]] value
  if {$value < 1e6 && ($tree_flow eq "" || $value < $tree_flow)} {
    set tree_flow $value
  }
  foreach end [endpoints [[$inst findITerm Y] getNet]] {
    dict set enable_ends [lindex $end 0] [lindex $end 2] 1
  }
}
if {[llength $tree_buffers]} {
  set kinds [lmap kind [lsort [dict keys $enable_ends]] {
    expr {[dict exists $pin_names $kind] ? [dict get $pin_names $kind] : $kind}
  }]
  set clocks [lsort [dict keys [dict merge {} {*}[dict values $enable_ends]]]]
  if {[llength $clocks] > 1} {
    set clocks [list [join [lrange $clocks 0 end-1] {, }] [lindex $clocks end]]
  }
  set capture_text [expr {$tree_worst eq "" ? "not timed in $capture_sdc" : \
    [format "worst hold %+.1f ps in %s" $tree_worst $capture_sdc]}]
  set flow_text [expr {$tree_flow eq "" ? "none timed in $flow_sdc" : [format "%+.1f ps in %s" $tree_flow $flow_sdc]}]
  puts [format "scan_en tree: %d hold buffers (%.1f um2) into %s of %s registers, %s (%s)" [llength $tree_buffers] \
    $tree_area [join $kinds { and }] [join $clocks { and }] $capture_text $flow_text]
  if {$timed && $tree_worst eq ""} {
    fail "capture does not time the hold buffers on scan_en's tree"
  }
} else {
  puts "scan_en tree: no hold buffer"
}

# Untimed buffers by name, class and group
if {[info exists ::env(HOLD_UNTIMED)] && $::env(HOLD_UNTIMED) ne ""} {
  set channel [open $::env(HOLD_UNTIMED) w]
  puts $channel [join $names \n]
  close $channel
}

if {[llength $unclassified]} {
  fail "[llength $unclassified] of [llength $records] hold buffers fit no class, [lrange $unclassified 0 9]"
}
if {[llength $ungrouped]} {
  fail "[llength $ungrouped] of [llength $untimed] untimed hold buffers fit no group,\
    [join [lrange $ungrouped 0 4] {, }]"
}
if {[info exists ::env(HOLD_AREA_LIMIT)] && $::env(HOLD_AREA_LIMIT) ne ""} {
  if {$hold_area > $::env(HOLD_AREA_LIMIT)} {
    fail [format "hold buffers take %.1f um2, over the limit of %s um2" $hold_area $::env(HOLD_AREA_LIMIT)]
  }
  puts [format "hold buffer area %.1f um2 within %s um2" $hold_area $::env(HOLD_AREA_LIMIT)]
}
puts "PASS hold classes: [llength $records] hold buffers in [dict size $count] classes, [format %.2f%% \
  [expr {100.0 * $hold_area / $cell_area}]] of standard-cell area"

# Worst setup or hold slack of the paths that a metal-only change made: through every output of the spare cells it
# used, and into every pin that it connected. One mode and one corner a session.
source flow/kit_views.tcl

set check "change paths"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

foreach name {LAYOUT_DESIGN CHANGE_SPEF CHANGE_SDC CHANGE_CORNER CHANGE_EDITS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CHANGE_SPEF) $::env(CHANGE_SDC) $::env(CHANGE_EDITS)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
set corner $::env(CHANGE_CORNER)
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
set kind [expr {$corner eq "FF" ? "min" : "max"}]

# Hold of a new path must reach the margin to which the flow repairs hold; setup must only be met
set floor [expr {$kind eq "min" && [info exists ::env(CHANGE_HOLD_FLOOR)] ? $::env(CHANGE_HOLD_FLOOR) : 0.0}]
if {![string is double -strict $floor]} {
  fail "CHANGE_HOLD_FLOOR is not a number"
}

read_kit_liberty $corner
source [file join [file dirname [info script]] read_layout.tcl]
read_spef $::env(CHANGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHANGE_SDC)

# Parasitics of another layout leave drivers partly annotated, or the change's own drivers bare (unconnected spare
# outputs are bare in any layout)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count for $::env(CHANGE_SPEF)"
}
if {$partial} {
  fail "$::env(CHANGE_SPEF) does not fit $design ($partial drivers partly annotated)"
}
set bare_lines [split $annotation \n]

# Pins of the change: each output of a used cell, and each pin that was moved to another net
set pins {}
set channel [open $::env(CHANGE_EDITS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  lassign [split $line \t] instance pin old new
  if {$new eq "-"} continue
  set inst [$block findInst [string map {\\ {}} $instance]]
  if {$inst eq "NULL"} {
    fail "$instance of [file tail $::env(CHANGE_EDITS)] is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set pins "[$inst getName]/$pin" [expr {[$iterm isOutputSignal] ? "output" : "input"}]
}
close $channel
if {![dict size $pins]} {
  fail "no pin in [file tail $::env(CHANGE_EDITS)]"
}
dict for {name direction} $pins {
  if {$direction eq "output" && [lsearch -exact [lmap line $bare_lines {string trim $line}] $name] >= 0} {
    fail "$::env(CHANGE_SPEF) leaves $name bare, so it is not the layout's"
  }
}

set worst Inf
set worst_pin ""
set untimed {}
puts [format "%-48s %-6s %10s" pin kind "$kind ps"]
foreach name [lsort -dictionary [dict keys $pins]] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    fail "the timer has no pin $name"
  }
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed $name
    puts [format "%-48s %-6s %10s" $name [dict get $pins $name] untimed]
    continue
  }
  set slack_ps [expr {$slack * 1.0}]
  puts [format "%-48s %-6s %10.1f" $name [dict get $pins $name] $slack_ps]
  if {$slack_ps < $worst} {
    set worst $slack_ps
    set worst_pin $name
  }
}

set mode [file rootname [file tail $::env(CHANGE_SDC)]]
if {$worst < $floor} {
  fail [format "%s slack %+.1f ps at %s, %s, %s, under %.1f ps" $kind $worst $worst_pin $mode $corner $floor]
}
puts [format "PASS %s: worst %s slack %+.1f ps at %s, %s at %s, %d pins, %d untimed" $check $kind $worst $worst_pin \
  $mode $corner [dict size $pins] [llength $untimed]]

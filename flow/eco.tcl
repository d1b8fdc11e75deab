# ECO on the routed database with extracted wires at both corners: the skew schedule is trimmed, then hold and
# setup are repaired. It runs after the copy of the routed database in the first finishing step, and writes its
# result over that copy.

source flow/clock_arrivals.tcl
source flow/skew_schedule.tcl
source flow/extract_wires.tcl
source flow/stage_slack.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_wires $::env(RCX_RULES)

proc report_corners {title} {
  puts "\n== $title"
  foreach corner {slow fast} {
    puts [format "%-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Pins of every signal net, to find the nets that an edit touches
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $found
}

proc instance_places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

# One round of edits: the body runs inside an incremental global route, cells are legalized, the wires of every
# net whose pins changed or moved are routed anew, and the wires are extracted again.
proc eco_round {title body} {
  set block [ord::get_db_block]
  set before [net_pins]
  set places [instance_places]
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement

  set after [net_pins]
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set changed [expr {![dict exists $places [$inst getName]] || \
        [dict get $places [$inst getName]] ne [$inst getLocation]}]
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  extract_wires $::env(RCX_RULES)
  utl::info FLW 980 "ECO $title: wires of $touched nets routed anew"
}

report_corners "routed, before the ECO"
report_stage_slack routed

# Skew schedule: each tap cell that the clock scripts placed is trimmed against its plan
set ::members [schedule_members $skew_schedule]
set ::macro_pins [macro_clock_pins]
set ::offsets {}
foreach entry $skew_schedule {
  lassign $entry group query offset
  dict set ::offsets $group $offset
}
# Sizes whose edge at the pins is slower than 70 ps at the slow corner are passed over, since sign-off allows
# 60 ps at the typical one. A macro's clock gate is the tap of its pin, and has sizes of its own.
set ::slew_limit 70.0
set ::ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::gate_ladder {ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set ::delay_ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

# Taps that the clock scripts placed: end buffers, lane buffers and the macros' gates, which drive scheduled pins
proc is_tap {inst} {
  if {[regexp {^skew_.*_end_\d+$|^skew_lanes_\d+$} [$inst getName]]} {
    return 1
  }
  if {![is_gate $inst]} {
    return 0
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::members [get_full_name [sta::db_to_sta_pin $iterm]]]} {
      return 1
    }
  }
  return 0
}

# Delay buffer ahead of a tap taken out again, the tap's clock input back on the buffer's input net
proc remove_delay {buffer inst} {
  set net [[$buffer findITerm A] getNet]
  set input [clock_input $inst]
  set tap [sta::db_to_sta_inst $inst]
  unset_dont_touch $tap
  unset_dont_touch [sta::db_to_sta_inst $buffer]
  $input disconnect
  $input connect $net
  set_dont_touch $tap
  set output [[$buffer findITerm Y] getNet]
  dict set ::removed $buffer 1
  odb::dbInst_destroy $buffer
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
}

proc cell_distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [$first getBBox]
  set b [$second getBBox]
  expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}
}

# Delay buffer that the clock scripts or an earlier round put ahead of a tap, or ""
proc delay_ahead {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^skew_delay_|_trim\d*$} [[$driver getInst] getName]]} {
    return ""
  }
  $driver getInst
}

# Scheduled sinks behind a tap cell, and their mean distance from plan at the slow corner
proc tap_pins {inst} {
  set pins {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    if {[dict exists $::members [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tap_error {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow core_clk] - $::reference - \
      [dict get $::offsets [dict get $::members [get_full_name $pin]]]}]
  }
  expr {$sum / [llength $pins]}
}

# Each size of a ladder tried on an instance ahead of the pins, against the best so far: the best size and its
# error. The instance is left at the ladder's last size.
proc ladder_best {inst pins ladder best best_error} {
  foreach name $ladder {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set trial [tap_error $pins]
    if {abs($trial) < abs($best_error)} {
      set best $name
      set best_error $trial
    }
  }
  return [list $best $best_error]
}

proc trim_taps {} {
  set ::reference [reference_arrival [sink_arrivals [clock_sinks core_clk] slow core_clk] $::members \
    $::macro_pins]
  set trimmed 0
  set ::removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    # A delay buffer taken out earlier in this round is still on the list of instances
    if {[dict exists $::removed $inst] || ![is_tap $inst]} continue
    set pins [tap_pins $inst]
    if {![llength $pins]} continue
    set error [tap_error $pins]
    if {abs($error) <= 5.0} continue

    # Late behind a delay buffer: the buffer is sized first, and goes where no size brings the tap within 5 ps
    set ahead [delay_ahead $inst]
    if {$error > 5.0 && $ahead ne ""} {
      set cell [sta::db_to_sta_inst $ahead]
      unset_dont_touch $cell
      lassign [ladder_best $ahead $pins $::delay_ladder [[$ahead getMaster] getName] $error] best best_error
      $ahead swapMaster [[ord::get_db] findMaster $best]
      if {$best_error > 5.0} {
        puts [format "trim %s: %+.1f ps, delay buffer %s removed" [$inst getName] $error [$ahead getName]]
        remove_delay $ahead $inst
      } else {
        set_dont_touch $cell
        puts [format "trim %s: %+.1f ps, delay buffer %s, %+.1f ps expected" [$inst getName] $error $best $best_error]
      }
      incr trimmed
      continue
    }

    # Late by more than the sizes can mend: the tap moves one stage up its chain, and is sized in the next
    # round once its new wire is routed. Only a stage within 40 um can take it, since a longer wire ahead of the
    # tap and its neighbours' loads on it slowed the gates' clock edges to 230 ps in run r34.
    set input [clock_input $inst]
    set driver [[$input getNet] getFirstOutput]
    set stage [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$error > 15.0 && $stage ne "NULL" && [regexp {^skew_.*_\d+$} [$stage getName]] &&
        ![regexp {_end_\d+$} [$stage getName]]} {
      set upstream [[$stage findITerm A] getNet]
      set upstream_driver [$upstream getFirstOutput]
      if {$upstream_driver ne "NULL" && [string match skew_* [[$upstream_driver getInst] getName]] &&
          [cell_distance [$upstream_driver getInst] $inst] <= 40.0} {
        set cell [sta::db_to_sta_inst $inst]
        unset_dont_touch $cell
        $input disconnect
        $input connect $upstream
        set_dont_touch $cell
        puts [format "trim %s: %+.1f ps, moved ahead of %s" [$inst getName] $error [$stage getName]]
        incr trimmed
        continue
      }
    }

    # Sizes tried on the present wires
    set cell [sta::db_to_sta_inst $inst]
    unset_dont_touch $cell
    set original [[$inst getMaster] getName]
    set best $original
    set best_error $error
    foreach name [expr {[is_gate $inst] ? $::gate_ladder : $::ladder}] {
      $inst swapMaster [[ord::get_db] findMaster $name]
      set trial [tap_error $pins]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
      if {$slew <= $::slew_limit && abs($trial) < abs($best_error)} {
        set best $name
        set best_error $trial
      }
    }
    set changed [expr {$best ne $original}]
    $inst swapMaster [[ord::get_db] findMaster $best]

    # Still early: a delay buffer ahead of the tap, sized on the present wires and kept only where it brings the
    # tap nearer its plan. The smallest adds some 20 ps, more than an early tap of 10 ps can take.
    if {$best_error < -10.0} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set box [$inst getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 0.27}]]
      set name [string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]_trim
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::delay_ladder 0] \
        -load_pins [sta::db_to_sta_pin $input] -location $location -buffer_name $name -net_name ${name}_clk]]
      lassign [ladder_best $buffer $pins $::delay_ladder "" $best_error] kept kept_error
      if {$kept eq ""} {
        remove_delay $buffer $inst
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $kept]
        set_dont_touch [sta::db_to_sta_inst $buffer]
        set changed 1
        set best "$best behind $kept"
        set best_error $kept_error
      }
    }
    set_dont_touch $cell
    if {$changed} {
      puts [format "trim %s: %+.1f ps, %s, %+.1f ps expected" [$inst getName] $error $best $best_error]
      incr trimmed
    }
  }
  return $trimmed
}

remove_fillers
for {set round 1} {$round <= 3} {incr round} {
  set trimmed 0
  eco_round "skew trim $round" {
    set trimmed [trim_taps]
  }
  if {!$trimmed} break
}

# Hold endpoints under the margin whose pin is driven by a delay cell that drives nothing else: the cell is sized
# up, one size at a time, while setup keeps its margin. A size up costs a quarter to three quarters of the area
# of another delay cell, and most of the misses left on routed wires are a few ps (run r35).
set ::delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc endpoint_slack {pin kind corner} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

proc size_delay_cells {} {
  set sized 0
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_MARGIN) \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end [lmap path $ends { get_property $path endpoint }] {
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    set cell [$driver getInst]
    set step [lsearch -exact $::delay_cells [[$cell getMaster] getName]]
    if {![regexp {^hold[0-9]+$} [$cell getName]] || $step < 0} continue
    set original [[$cell getMaster] getName]
    set best $original
    foreach name [lrange $::delay_cells [expr {$step + 1}] end] {
      $cell swapMaster [[ord::get_db] findMaster $name]
      if {[endpoint_slack $end max slow] < $::env(ECO_SETUP_MARGIN)} break
      set best $name
      if {[endpoint_slack $end min fast] >= $::env(ECO_HOLD_MARGIN)} break
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr sized
    }
  }
  utl::info FLW 981 "delay cells sized up at $sized hold endpoints"
  return $sized
}

# Hold to the flow's margin, then setup to the ECO's, each at both corners. Delay cells already in place are sized
# before the repair adds any, and once more after it, since the repair prices its new cells' wires before they are
# routed and left hold 0.1 ps under the margin in run r35. The hold repair takes the option in HOLD_REPAIR_OPTION,
# which limits it to the ends that miss the margin.
if {![info exists ::env(HOLD_REPAIR_OPTION)]} {
  utl::error FLW 982 "HOLD_REPAIR_OPTION is not set; it comes from tools/tools.mk"
}
report_corners "after the skew trim"
set steps {sizing repair sizing}
foreach step $steps {
  set setup_miss [expr {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)}]
  set hold_miss [expr {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)}]
  if {$step eq "sizing"} {
    if {$hold_miss} {
      eco_round "delay cell sizing" {
        size_delay_cells
      }
    }
  } elseif {$setup_miss || $hold_miss} {
    eco_round "timing repair" {
      set_dont_use $::env(DONT_USE_CELLS)
      if {$hold_miss} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTION) -verbose
      }
      if {$setup_miss} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
      }
    }
  }
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_corners "after the ECO"
report_stage_slack ECO

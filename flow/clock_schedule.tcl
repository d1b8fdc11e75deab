# Scheduled skew on the built core_clk tree, then timing repair at both corners

source flow/clock_arrivals.tcl
source flow/skew_schedule.tcl

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::schedule_cells {}
set ::tuned {}

# Clock buffers for the taps, slowest first. Low-Vt cells, as in the tree.
set ::tap_ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A chain stage (buffer and up to 40 um of wire) at the slow corner, for the first choice of its length only
set ::stage_ps 28.0
set ::chain_cell BUFx12_ASAP7_75t_L

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_offset {pins} {
  set sum 0.0
  foreach pin $pins {
    set time [clock_arrival $pin slow core_clk]
    if {$time eq ""} {
      utl::error FLW 940 "[get_full_name $pin] has no core_clk arrival"
    }
    set sum [expr {$sum + $time}]
  }
  expr {$sum / [llength $pins] - $::reference}
}

proc measure_reference {} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals [clock_sinks core_clk] slow core_clk]
  set ::reference [reference_arrival $arrivals $::members $::macro_pins]
}

# Net of the tree from which a chain to a target arrival starts: the root buffer's output where the chain has
# room for two stages and its end buffers, else the root net itself, whose driver is the clock multiplexer.
# Either way the chain adds one buffer input there.
proc tree_tap {target} {
  set mux [$::block findInst u_core_clock_mux.u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 962 "the core clock's root multiplexer u_core_clock_mux.u_mux is missing"
  }
  set root [[$mux getFirstOutput] getNet]
  set best ""
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $::schedule_cells $inst] >= 0} continue
    set output [$inst getFirstOutput]
    set time [clock_arrival [sta::db_to_sta_pin $output] slow core_clk]
    if {$time ne "" && $target - $time >= 4 * $::stage_ps} {
      set best $output
    }
  }
  if {$best eq ""} {
    set best [$root getFirstOutput]
  }
  set box [[$best getInst] getBBox]
  list [$best getNet] [clock_arrival [sta::db_to_sta_pin $best] slow core_clk] [expr {[$box xMin] / double($::dbu)}] \
    [expr {[$box yMin] / double($::dbu)}]
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::schedule_cells $inst
  return $inst
}

proc connect_cell {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# A chain of buffers from a tree net at (x0 y0) to (x1 y1), returning the net at its end
proc build_chain {name net x0 y0 x1 y1 stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {($stage + 0.5) / $stages}]
    set inst [place_cell $::chain_cell ${name}_$stage [expr {$x0 + $share * ($x1 - $x0)}] \
      [expr {$y0 + $share * ($y1 - $y0)}]]
    connect_cell $inst A $net
    set net [odb::dbNet_create $::block ${name}_${stage}_clk]
    $net setSigType CLOCK
    connect_cell $inst Y $net
  }
  return $net
}

proc destroy_cell {inst} {
  set net [[$inst findITerm Y] getNet]
  set ::schedule_cells [lsearch -all -inline -not -exact $::schedule_cells $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc new_cell {inst} {
  set inst [sta::sta_to_db_inst $inst]
  lappend ::schedule_cells $inst
  return $inst
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# Slowest edge at a group of clock pins, in ps at the slow corner
proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

# Tap cell size whose pins land nearest their target, tried size by size. Sizes whose edge at the pins is
# slower than 70 ps at the slow corner are passed over, since sign-off allows 60 ps at the typical one.
set ::slew_limit 70.0

proc tune_cell {inst pins target} {
  set best [lindex $::tap_ladder end]
  set best_error 1e9
  foreach name $::tap_ladder {
    $inst swapMaster [[ord::get_db] findMaster $name]
    settle
    set error [expr {abs([mean_offset $pins] - $target)}]
    if {$error < $best_error && [worst_slew $pins] <= $::slew_limit} {
      set best_error $error
      set best $name
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  settle
  expr {abs([mean_offset $pins] - $target)}
}

# Macro clock pins within 50 um of each other share a chain
proc cluster_pins {pins} {
  set placed [lsort -real -index 1 [lmap pin $pins { list $pin {*}[pin_location $pin] }]]
  set clusters {}
  set current {}
  foreach entry $placed {
    lassign $entry pin x y
    if {[llength $current]} {
      lassign [lindex $current 0] - first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) > 50.0} {
        lappend clusters $current
        set current {}
      }
    }
    lappend current $entry
  }
  lappend clusters $current
  return $clusters
}

# A macro group hangs on a chain of buffers of its own from the top of the tree, with one end buffer at each
# pin. The end buffers are moved along the chain to the stage that lands nearest the plan, the stages beyond it
# go, and each end buffer is then sized for its pin.
proc schedule_macros {group offset pins} {
  set index 0
  foreach cluster [cluster_pins $pins] {
    schedule_cluster ${group}_$index $offset [lmap entry $cluster { lindex $entry 0 }]
    incr index
  }
}

proc schedule_cluster {group offset pins} {
  lassign [tree_tap [expr {$::reference + $offset}]] tap_net tap_time tap_x tap_y
  set placed [lmap pin $pins { list $pin {*}[pin_location $pin] }]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 1 }]] / [llength $placed]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 2 }]] / [llength $placed]}]
  set stages [expr {max(2, int(ceil(($::reference + $offset - $tap_time) / $::stage_ps)) + 1)}]
  build_chain skew_${group} $tap_net $tap_x $tap_y $x $y $stages

  set ends {}
  set index 0
  foreach entry $placed {
    lassign $entry pin pin_x pin_y
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    set inst [place_cell BUFx6f_ASAP7_75t_L skew_${group}_end_$index $pin_x $pin_y]
    set net [odb::dbNet_create $::block skew_${group}_end_${index}_clk]
    $net setSigType CLOCK
    connect_cell $inst Y $net
    $iterm connect $net
    lappend ends $inst
    incr index
  }

  # Stage that feeds the end buffers
  set best_stage 0
  set best_error 1e9
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[[$::block findInst skew_${group}_$stage] findITerm Y] getNet]
    foreach inst $ends {
      [$inst findITerm A] disconnect
      connect_cell $inst A $net
    }
    settle
    set error [expr {abs([mean_offset $pins] - $offset)}]
    if {$error < $best_error} {
      set best_error $error
      set best_stage $stage
    }
  }
  set net [[[$::block findInst skew_${group}_$best_stage] findITerm Y] getNet]
  foreach inst $ends {
    [$inst findITerm A] disconnect
    connect_cell $inst A $net
  }
  for {set stage [expr {$stages - 1}]} {$stage > $best_stage} {incr stage -1} {
    destroy_cell [$::block findInst skew_${group}_$stage]
  }
  settle

  set worst 0.0
  foreach inst $ends entry $placed {
    set pin [lindex $entry 0]
    dict lappend ::tuned [dict get $::members [get_full_name $pin]] [list $inst [list $pin]]
    set worst [expr {max($worst, [tune_cell $inst [list $pin] $offset])}]
  }
  utl::info FLW 941 [format "%s: %d macro pins behind %d chain stages, worst %.1f ps from plan" $group \
    [llength $pins] [expr {$best_stage + 1}] $worst]
}

# Registers behind each leaf buffer get a delay buffer of their own
proc schedule_registers {group offset pins} {
  set leaves {}
  foreach pin $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $pin
  }
  set index 0
  set worst 0.0
  dict for {net members} $leaves {
    lassign [pin_location [lindex $members 0]] x y
    set name skew_${group}_$index
    set inst [new_cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $members -location [list $x $y] \
      -buffer_name $name -net_name ${name}_clk]]
    dict lappend ::tuned $group [list $inst $members]
    set worst [expr {max($worst, [tune_cell $inst $members $offset])}]
    incr index
  }
  utl::info FLW 942 [format "%s: %d pins behind %d leaf nets, worst %.1f ps from plan" $group [llength $pins] \
    $index $worst]
}

# Arrivals are measured with the platform's wire values again. On the routed block they came within 4% of the
# extracted mean arrival, where the M5 values that the tree builder used fell 10% short.
source $::env(PLATFORM_DIR)/setRC.tcl

# Planned arrivals by group
set ::members [schedule_members $skew_schedule]
set ::macro_pins [macro_clock_pins]
measure_reference
utl::info FLW 943 [format "core_clk mean arrival after the tree %.1f ps at the slow corner" $::reference]

foreach entry $skew_schedule {
  lassign $entry group query offset
  if {$offset == 0} continue
  set pins [get_pins $query]
  set macro [dict exists $::macro_pins [get_full_name [lindex $pins 0]]]
  if {$macro} {
    schedule_macros $group $offset $pins
  } else {
    schedule_registers $group $offset $pins
  }
}

# The taps load the tree a little, which moves the mean arrival. Groups that drifted are sized once more.
settle
measure_reference
foreach entry $skew_schedule {
  lassign $entry group query offset
  set pins [get_pins $query]
  if {abs([mean_offset $pins] - $offset) > 5.0 && [dict exists $::tuned $group]} {
    foreach pair [dict get $::tuned $group] {
      tune_cell {*}$pair $offset
    }
  }
  utl::info FLW 944 [format "%s: %+.1f ps against %+d ps planned" $group [mean_offset $pins] $offset]
}
global_connect
foreach inst $::schedule_cells {
  set_dont_touch [get_cells [sta::db_to_sta_inst $inst]]
}

# Clock gates stand inside the tree, where the leaves' slew aim does not reach them. The driver of a gate whose
# clock pin is slower than the taps' limit goes one size up. A buffer of their own would delay the gates' branches
# against the balanced tree, which took a trial layout to 352.1 ps of insertion and 78.3 ps of skew, so a driver
# at the largest size stays, and the clock-tree report fails on the gate.
proc slow_gate_pins {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    if {[get_property $pin slew_max] > $::slew_limit} {
      dict lappend found [[[$inst findITerm CLK] getNet] getFirstOutput] $pin
    }
  }
  return $found
}

for {set round 1} {$round <= 2} {incr round} {
  set slow [slow_gate_pins]
  if {![dict size $slow]} break
  dict for {driver pins} $slow {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $::tap_ladder $master]
    set before [worst_slew $pins]
    if {$step >= 0 && $step < [llength $::tap_ladder] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::tap_ladder [expr {$step + 1}]]]
      set action "driver [$inst getName] sized to [lindex $::tap_ladder [expr {$step + 1}]]"
    } else {
      utl::warn FLW 946 [format "gate clock pins behind %s: %.1f ps, and the driver is at the largest size" \
        [$inst getName] $before]
      continue
    }
    settle
    utl::info FLW 945 [format "gate clock pins behind %s: %.1f ps, then %.1f ps, %s" [$inst getName] $before \
      [worst_slew $pins] $action]
  }
}

# Spare flops, now on the tree's leaves, join the other spares under dont_touch before any repair
source flow/spare_plan.tcl
foreach inst [$::block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}

# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
source flow/stage_slack.tcl
report_stage_slack tree
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_stage_slack "tree repaired"


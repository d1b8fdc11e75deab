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

# A chain stage (buffer and up to 40 um of wire) at the slow corner, for the first choice of its length only. The
# later stages' BUFx16f drive the long wires to the macros some 10 ps faster than the tree's BUFx12, whose input
# load the first stage keeps, because it hangs on a net that every chain shares.
set ::stage_ps 28.0
set ::chain_cell BUFx12_ASAP7_75t_L
set ::chain_drive_cell BUFx16f_ASAP7_75t_L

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

# Nets from which a chain to a target arrival may start, in the order they are tried: the chain root's output where
# the chain has room for two stages and its last cells (end buffers, or the macros' gates), then the root net
# itself, whose driver is the clock multiplexer. Every chain on the root net loads the multiplexer, an AO22x2, and
# slows the whole tree, so it is used only where a chain from the chain root lands late.
proc tree_taps {target} {
  set drivers {}
  set output [$::chain_root getFirstOutput]
  set time [clock_arrival [sta::db_to_sta_pin $output] slow core_clk]
  if {$time ne "" && $target - $time >= 4 * $::stage_ps} {
    lappend drivers $output
  }
  lappend drivers [[[$::chain_root findITerm A] getNet] getFirstOutput]
  lmap driver $drivers {
    set box [[$driver getInst] getBBox]
    list [$driver getNet] [clock_arrival [sta::db_to_sta_pin $driver] slow core_clk] \
      [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
  }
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

proc tune_cell {inst pins target {ladder ""}} {
  if {$ladder eq ""} {
    set ladder $::tap_ladder
  }
  set best [lindex $ladder end]
  set best_error 1e9
  foreach name $ladder {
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

# Clock gate of a macro clock pin, the wrapper's own, which drives the pin directly
proc macro_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 947 "[get_full_name $pin] is not driven by its clock gate"
  }
  return [$driver getInst]
}

# Gate sizes for a macro clock pin, slowest first. The wrapper's ICGx1 would take some 220 ps into the pin's
# 25 fF, with an edge far over the limit, and a gate with a buffer behind it adds a stage that the early groups
# have no room for.
set ::gate_ladder {ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Chain from a tree net to a cluster of gates: the first stage stands at the tap, which keeps the tree's net
# short, and the last among the gates, which keeps their clock edge sharp.
proc build_gate_chain {name net x0 y0 x1 y1 stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set master [expr {$stage ? $::chain_drive_cell : $::chain_cell}]
    set inst [place_cell $master ${name}_$stage [expr {$x0 + $share * ($x1 - $x0)}] \
      [expr {$y0 + $share * ($y1 - $y0)}]]
    connect_cell $inst A $net
    set net [odb::dbNet_create $::block ${name}_${stage}_clk]
    $net setSigType CLOCK
    connect_cell $inst Y $net
  }
  return $net
}

proc destroy_chain {name} {
  set stages {}
  for {set stage 0} {[set inst [$::block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    set stages [linsert $stages 0 $inst]
  }
  foreach inst $stages {
    [$inst findITerm A] disconnect
    destroy_cell $inst
  }
}

# A pin still early with its slowest gate gets a delay buffer ahead of the gate, sized for the plan
set ::delay_ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc tune_gate {gate pin offset} {
  set error [tune_cell $gate [list $pin] $offset $::gate_ladder]
  if {[mean_offset [list $pin]] - $offset >= -8.0} {
    return $error
  }
  set name skew_delay_[string trim [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _] _]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  set inst [expr {$driver ne "NULL" && [string match skew_delay_* [[$driver getInst] getName]] ? \
    [$driver getInst] : "NULL"}]
  if {$inst eq "NULL"} {
    set box [$gate getBBox]
    set inst [new_cell [insert_buffer -buffer_cell [lindex $::delay_ladder 0] \
      -load_pins [sta::db_to_sta_pin [$gate findITerm CLK]] \
      -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu) + 0.27}]] \
      -buffer_name $name -net_name ${name}_clk]]
  }
  tune_cell $inst [list $pin] $offset $::delay_ladder
  tune_cell $gate [list $pin] $offset $::gate_ladder
}

# A macro group hangs on chains of its own from the top of the tree, one for each cluster of pins. Each pin's
# clock gate moves to the pin, is sized up to drive it, and takes its clock from the chain's last stage. Chains of
# two stages and more are tried, the length that lands nearest the plan stays, and each gate is then sized for
# its pin.
proc schedule_macros {group offset pins} {
  set index 0
  foreach cluster [cluster_pins $pins] {
    schedule_cluster ${group}_$index $offset [lmap entry $cluster { lindex $entry 0 }]
    incr index
  }
}

proc schedule_cluster {group offset pins} {
  set placed [lmap pin $pins { list $pin {*}[pin_location $pin] }]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 1 }]] / [llength $placed]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 2 }]] / [llength $placed]}]

  set gates {}
  foreach entry $placed {
    lassign $entry pin pin_x pin_y
    set gate [macro_gate $pin]
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster [lindex $::gate_ladder end]]
    $gate setLocation [expr {round($pin_x * $::dbu)}] [expr {round($pin_y * $::dbu)}]
    $gate setPlacementStatus PLACED
    lappend ::schedule_cells $gate
    lappend gates $gate
  }

  # Chain length, set by the latest pin, since an early one can be delayed at its gate and a late one can't be
  # made faster. A stage more can make a long chain faster, as its wires get shorter, so the search ends only
  # once a late chain grows later. The next tap is tried where the best chain still lands more than 5 ps late.
  foreach tap [tree_taps [expr {$::reference + $offset}]] {
    lassign $tap tap_net tap_time tap_x tap_y
    set longest [expr {max(2, int(ceil(($::reference + $offset - $tap_time) / $::stage_ps)) + 1)}]
    set best_stages 2
    set best_error 1e9
    set best_late 1e9
    set previous 1e9
    for {set stages 2} {$stages <= $longest} {incr stages} {
      set net [build_gate_chain skew_${group} $tap_net $tap_x $tap_y $x $y $stages]
      foreach gate $gates {
        connect_cell $gate CLK $net
      }
      settle
      set late [expr {[tcl::mathfunc::max {*}[lmap pin $pins { mean_offset [list $pin] }]] - $offset}]
      foreach gate $gates {
        [$gate findITerm CLK] disconnect
      }
      destroy_chain skew_${group}
      set fits [expr {$late <= 5.0}]
      set best_fits [expr {$best_late <= 5.0}]
      if {$fits && (!$best_fits || abs($late) < $best_error) || !$fits && !$best_fits && $late < $best_late} {
        set best_error [expr {abs($late)}]
        set best_stages $stages
        set best_late $late
      }
      if {$late > 0 && $late >= $previous} break
      set previous $late
    }
    if {$best_late <= 5.0} break
  }
  set net [build_gate_chain skew_${group} $tap_net $tap_x $tap_y $x $y $best_stages]
  foreach gate $gates {
    connect_cell $gate CLK $net
  }
  settle

  set worst 0.0
  foreach gate $gates entry $placed {
    set pin [lindex $entry 0]
    dict lappend ::tuned [dict get $::members [get_full_name $pin]] [list $gate [list $pin]]
    set worst [expr {max($worst, [tune_gate $gate $pin $offset])}]
  }
  set tap_cell [[[$tap_net getFirstOutput] getInst] getName]
  utl::info FLW 941 [format "%s: %d macro pins, %d chain stages from %s, worst %.1f ps from plan" \
    $group [llength $pins] $best_stages $tap_cell $worst]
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

# The tree builder may place its root buffer far from the root multiplexer, an AO22x2 that then drives the way to
# it and slows the whole tree (38 um and 35 ps in run r34). The buffer moves next to the multiplexer. The macros'
# chains start at a chain root of their own on the other side, so their loads stay off the tree's nets.
set mux [$::block findInst u_core_clock_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 962 "the core clock's root multiplexer u_core_clock_mux.u_mux is missing"
}
set root [[$mux getFirstOutput] getNet]
set box [$mux getBBox]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setLocation [$box xMax] [$box yMin]
  utl::info FLW 939 "root buffer [$inst getName] moved next to [$mux getName]"
}
set ::chain_root [place_cell $::chain_cell skew_chain_root [expr {[$box xMin] / double($::dbu) - 2.0}] \
  [expr {[$box yMin] / double($::dbu)}]]
connect_cell $::chain_root A $root
set net [odb::dbNet_create $::block skew_chain_root_clk]
$net setSigType CLOCK
connect_cell $::chain_root Y $net
settle

# Planned arrivals by group
set ::members [schedule_members $skew_schedule]
set ::macro_pins [macro_clock_pins]
measure_reference
utl::info FLW 943 [format "core_clk mean arrival after the tree %.1f ps at the slow corner" $::reference]

foreach entry $skew_schedule {
  lassign $entry group query offset
  set pins [get_pins $query]
  set macro [dict exists $::macro_pins [get_full_name [lindex $pins 0]]]
  if {$macro} {
    schedule_macros $group $offset $pins
  } elseif {$offset != 0} {
    schedule_registers $group $offset $pins
  }
}

if {[llength [[[$::chain_root getFirstOutput] getNet] getITerms]] < 2} {
  destroy_cell $::chain_root
}

# The taps load the tree a little, which moves the mean arrival. Groups that drifted are sized once more.
settle
measure_reference
foreach entry $skew_schedule {
  lassign $entry group query offset
  set pins [get_pins $query]
  if {abs([mean_offset $pins] - $offset) > 5.0 && [dict exists $::tuned $group]} {
    foreach pair [dict get $::tuned $group] {
      lassign $pair inst pins
      if {[string match ICG* [[$inst getMaster] getName]]} {
        tune_gate $inst [lindex $pins 0] $offset
      } else {
        tune_cell $inst $pins $offset
      }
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


# Placed design and flow settings against the floorplan and scan targets
source flow/kit_views.tcl

# Outline targets of each level: core aspect, starting utilization and the ceiling after placement
set level_targets {
  vmg_1ghz {aspect 1.6 utilization 53.0 placed 65.0}
  vmg_compact {aspect 1.355 utilization 62.4 placed 72.0}
}
set level $::env(LEVEL)
if {![dict exists $level_targets $level]} {
  puts "FAIL outline                 no targets for level $level"
  exit 1
}
set aspect_target [dict get $level_targets $level aspect]
set utilization_target [dict get $level_targets $level utilization]
set utilization_tolerance 2.0
set placed_utilization_limit [dict get $level_targets $level placed]
set band_depth 29.5
set chain_count 8
set clearance_default 8.0
set clearance {fakeram7_64x256 12.0}
set scan_en_fanout_limit 64

# One line per check; any failure ends the run with an error
set failures 0
proc result {ok name detail} {
  upvar #0 failures failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Views and the placed design
read_kit_lef
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Flow settings
set settings {}
foreach file [list flow/config.mk flow/levels/$level.mk] {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

# Outline, from the flow's settings, since rows cut out of the channels leave the row box smaller than the core
set die [$block getDieArea]
lassign [dict get $settings CORE_AREA] core_left core_bottom core_right core_top
set core [odb::Rect x [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
set die_match [expr {[lmap value [dict get $settings DIE_AREA] { expr {round($value * $dbu)} }] eq
  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]
result [expr {$die_match && abs($aspect - $aspect_target) < 0.01}] outline \
  [format "core %.3f x %.3f um, %.3f:1, long side north%s" $core_width $core_height $aspect \
    [expr {$die_match ? "" : ", die differs from the settings"}]]

# Utilization: the first synthesis against the core, and the placed design against its ceiling
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set netlist_area 0.0
set netlist [open $::env(NETLIST)]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s+(\w+_ASAP7_75t_\w+)\s} $line -> name]} {
    set master [$db findMaster $name]
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $netlist
set core_area [expr {$core_width * $core_height}]
set start [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
result [expr {abs($start - $utilization_target) <= $utilization_tolerance}] "starting utilization" \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2)" $start $netlist_area $macro_area]
result [expr {$placed <= $placed_utilization_limit}] "placed utilization" [format "%.1f %%" $placed]

# Macros: unrotated, out of the pin band, with a clear channel in front of the pin edge
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set rotated {}
set in_band {}
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend rotated "[$inst getName] $orient"
    continue
  }
  if {[um [expr {[$core yMax] - [$box yMax]}]] < $band_depth} {
    lappend in_band [$inst getName]
  }

  # The kit's macros have every signal pin on the west edge of the master, which MY and R180 turn east.
  set depth [expr {[dict exists $clearance [[$inst getMaster] getName]] ? [dict get $clearance [[$inst getMaster] getName]] : $clearance_default}]
  set depth [expr {round($depth * $dbu)}]
  if {$orient in {R0 MX}} {
    set zone [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  lassign $zone x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend blocked "[$inst getName] faces the core edge"
    continue
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax] && [$other_box yMin] < $y2 && $y1 < [$other_box yMax]} {
      lappend blocked "[$other getName] in front of [$inst getName]"
      break
    }
  }
}
result [expr {![llength $rotated]}] "macro orientation" \
  [expr {[llength $rotated] ? [join $rotated ", "] : "[llength $macros] macros unrotated, pins facing east or west"}]
result [expr {![llength $in_band]}] "pin band" \
  [expr {[llength $in_band] ? "in the band: [join $in_band ", "]" : "no macro within $band_depth um of the north edge"}]
result [expr {![llength $blocked]}] "channel clearance" \
  [expr {[llength $blocked] ? [join [lrange $blocked 0 4] ", "] : "nothing in front of any pin edge"}]

# Pins: every port on the north edge, on a vertical layer, in the written order
source constraints/pin_order.tcl
set pins {}
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend off_edge "[$bterm getName] unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5"} {
    lappend off_edge [$bterm getName]
  }
  lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set order [lmap pair [lsort -integer -index 1 $pins] { lindex $pair 0 }]
result [expr {![llength $off_edge]}] "pin side" \
  [expr {[llength $off_edge] ? [join [lrange $off_edge 0 4] ", "] : "[llength $pins] pins on M5 at the north edge"}]
set first_difference [lsearch -exact -not [lmap written $pin_order placed $order { expr {$written eq $placed} }] 1]
result [expr {$first_difference < 0}] "pin order" [expr {$first_difference < 0 ? "as written, west to east" :
  "position $first_difference holds [lindex $order $first_difference], not [lindex $pin_order $first_difference]"}]
set clock_x [um [lindex [lsearch -inline -index 0 $pins core_clk] 1]]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
result [expr {abs($clock_x - $middle) < 0.05 * $core_width}] "core clock pin" \
  [format "core_clk at %.1f um, middle %.1f um" $clock_x $middle]

# Routing layers: signals on M2 to M7, M8 and M9 for the supplies alone
set layers_ok [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    if {[llength [$net getSWires]]} {
      set layers_ok 0
    }
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$layers_ok && $supply_layers eq "M9"}] "routing layers" \
  "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], supply pins on $supply_layers"

# Scan: clock root of a register, through clock gates, multiplexers and buffers
proc clock_root {iterm} {
  set pending [list [$iterm getNet]]
  set visited {}
  set roots {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_clk smp_clk hclk}} {
        lappend roots [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  lsort -unique $roots
}

# Next element of a chain: the SI pin or lockup latch that a net reaches, through buffers and inverters
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend pending [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
      }
    }
  }
  return $found
}

source flow/spare_plan.tcl
set chain_sizes {}
set chain_problems {}
set chained 0
set stitched_spares 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set previous ""
  set latch ""
  while 1 {
    set loads [chain_loads $net]
    set steps [lmap load $loads { expr {[string match *dbITerm* $load] ? $load : [continue]} }]
    if {![llength $steps]} {
      if {![string match *dbBTerm* [lindex $loads 0]] || [[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends without scan_out\[$chain\]"
      }
      break
    }
    if {[llength $steps] > 1} {
      lappend chain_problems "chain $chain forks after [llength $flops] flops"
      break
    }
    set inst [[lindex $steps 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch $inst
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$previous ne ""} {
      set previous_root [clock_root [$previous findITerm CLK]]
      if {$root ne $previous_root && ($latch eq "" || [clock_root [$latch findITerm CLK]] ne $previous_root)} {
        lappend chain_problems "chain $chain passes from $previous_root to $root without a lockup latch at [$inst getName]"
      }
    }
    lappend flops $inst
    set previous $inst
    set latch ""
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} break
  }
  # Balance counts the block's own flops: a spare flop stitched in by a metal-only change is reported apart.
  set spare_flops [llength [lsearch -all -glob [lmap flop $flops {$flop getName}] ${spare_prefix}*]]
  lappend chain_sizes [expr {[llength $flops] - $spare_flops}]
  incr stitched_spares $spare_flops
  incr chained [llength $flops]
}

# Every register outside the synchronizers and the unused spares is a scan flop on a chain. A spare flop that a
# metal-only change put to use has its scan enable off the tie net.
proc unused_spare {inst} {
  if {![string match $::spare_prefix* [$inst getName]]} {
    return 0
  }
  set enable [$inst findITerm SE]
  expr {$enable eq "NULL" || [$enable getNet] eq "NULL" || [string match *_tie_lo [[$enable getNet] getName]]}
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[unused_spare $inst]} continue
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![regexp {(^|\.)u_[^.]*sync} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
set sizes [lsort -integer $chain_sizes]
result [expr {![llength $chain_problems] && $chained == $scan_flops && [lindex $sizes end] - [lindex $sizes 0] <= 1}] \
  "scan chains" [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] ", "] :
  "$chain_count chains of [lsort -unique $sizes] flops and $stitched_spares spare flops, $chained of $scan_flops scan\
  flops, $lockups lockup latches"}]
result [expr {![llength $plain]}] "full scan" \
  [expr {[llength $plain] ? "not scanned: [join [lrange $plain 0 4] ", "]" : "only synchronizer flops stay plain"}]

# scan_en reaches every scan enable through a buffer tree
set scan_en_net [[$block findBTerm scan_en] getNet]
set widest 0
set reached 0
set pending [list $scan_en_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
}
set enables 0
set spare_enables 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  if {[unused_spare $inst]} {
    incr spare_enables
  } else {
    incr enables
  }
}
result [expr {$reached == $enables && $widest <= $scan_en_fanout_limit}] "scan enable tree" \
  "$reached of $enables enables reached, at most $widest loads a net, $spare_enables spare flops tied off"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

# Scan stitching by location, after a first global placement

set chain_count 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

global_placement -density [place_density_with_lb_addon]

# Clock root of a pin, traced back through clock gates, multiplexers and buffers to the functional clock port
proc clock_root {iterm} {
  set net [$iterm getNet]
  set visited {}
  set pending [list $net]
  set roots {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {core_clk smp_clk hclk}} {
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
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    utl::error FLW 920 "[[$iterm getInst] getName] is clocked from [llength $roots] functional clocks: $roots"
  }
  return [lindex $roots 0]
}

# Clock gate behind which a flop sits, or its clock root where none. Flops of a scheduled register group count
# apart, since their clock is moved against the rest.
source flow/skew_schedule.tcl
set ::register_groups {}
foreach entry $skew_schedule {
  lassign $entry group query
  foreach pattern $query {
    if {[string match */CLK $pattern]} {
      lappend ::register_groups [string range $pattern 0 end-4] $group
    }
  }
}

proc clock_gate {inst root} {
  foreach {pattern group} $::register_groups {
    if {[string match $pattern [$inst getName]]} {
      return schedule:$group
    }
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return root:$root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops with their place and clock root. Spare flops stay off the chains.
source flow/spare_plan.tcl
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  lassign [centre $inst] x y
  set root [clock_root [$inst findITerm CLK]]
  lappend flops [list $inst $x $y $root [clock_gate $inst $root]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 921 "only $flop_count scan flops"
}

# Next flop of a chain: the nearest one left, where a flop behind another clock gate counts as farther. A link
# between two gates crosses their branches of the tree and needed hold buffers in four cases of five, against
# one in four hundred between flops on one leaf, so a detour of up to 20 um is taken to stay behind one gate.
set ::gate_change_um 20.0

proc nearest_order {flops} {
  set penalty [expr {round($::gate_change_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set order [list [lindex $flops 0]]
  set left [lrange $flops 1 end]
  lassign [lindex $flops 0] - x y - gate
  while {[llength $left]} {
    set best 0
    set best_cost Inf
    set index 0
    foreach flop $left {
      lassign $flop - fx fy - fgate
      set cost [expr {abs($fx - $x) + abs($fy - $y) + ($fgate eq $gate ? 0 : $penalty)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $next
    lassign $next - x y - gate
  }
  return $order
}

# Eight chains balanced within one flop, each in a band of its own from north to south. A chain starts at the
# east end of the upper half of its band and the west end of the lower half, and takes the nearest flop from
# there.
set flops [lsort -integer -decreasing -index 2 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  set half [expr {($size + 1) / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order [concat [nearest_order $upper] [nearest_order $lower]]

  # Other clock trees join the chain as one segment each, after the core flop that precedes their first flop.
  # Core flops stand at both ends and between segments, so the ports keep the core clock's budget and every
  # lockup latch bridges the core tree and one other.
  set core {}
  set segments {}
  set firsts {}
  foreach flop $order {
    set root [lindex $flop 3]
    if {$root eq "core_clk"} {
      lappend core $flop
    } else {
      if {![dict exists $firsts $root]} {
        dict set firsts $root [llength $core]
      }
      dict lappend segments $root $flop
    }
  }
  set stitched {}
  set previous 0
  set remaining [dict size $firsts]
  foreach {root first} [lsort -integer -stride 2 -index 1 $firsts] {
    incr remaining -1
    set at [expr {min(max($first, $previous + 1), [llength $core] - 1 - $remaining)}]
    lappend stitched {*}[lrange $core $previous [expr {$at - 1}]] {*}[dict get $segments $root]
    set previous $at
  }
  lappend stitched {*}[lrange $core $previous end]
  lappend chains $stitched
}

# Output net of a pin, made if the pin drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Lockup latch between two trees, clocked by the launching flop's clock and transparent while it is low
proc add_lockup {chain index from_flop to_iterm} {
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm CLK] connect [[$from_flop findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net [$from_flop findITerm QN] ${name}_d]
  set q [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q
  $to_iterm connect $q
  lassign [centre $from_flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # scan_in to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  [[lindex $members 0 0] findITerm SI] connect $net

  # Flop to flop, with a lockup latch where the clock root changes
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [lindex $members [expr {$i - 1}]] from_flop - - from_root
    lassign [lindex $members $i] to_flop - - to_root
    set si [$to_flop findITerm SI]
    if {$from_root eq $to_root} {
      $si connect [output_net [$from_flop findITerm QN] scan_chain_${chain}_$i]
    } else {
      add_lockup $chain $i $from_flop $si
      incr lockups
    }
  }

  # Last flop to scan_out, through the port buffer that synthesis left on the tie-off
  set last [lindex $members end 0]
  set qn [output_net [$last findITerm QN] scan_chain_${chain}_end]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne ""} {
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $qn
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $qn
  }

  # A tie cell left without a load goes
  set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] { $iterm isOutputSignal }] 1]
  if {![llength $loads] && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# The latches join the supply nets
global_connect

set sizes [lmap chain $chains { llength $chain }]
utl::info FLW 922 "scan stitch: $flop_count flops in $chain_count chains of [lsort -unique -integer $sizes], $lockups lockup latches"

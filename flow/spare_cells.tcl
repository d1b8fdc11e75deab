# Spare cell clusters, placed before global placement so that every later step works around them

source flow/spare_plan.tcl
set ::spare_prefix $spare_prefix
set ::spare_reach $spare_reach_um

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set ::row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Rows as {y x_start x_end}, bottom to top, and what already stands in each: taps, end caps and macros
set ::row_objects [lsort -command {apply {{a b} {
  lassign [$a getOrigin] ax ay
  lassign [$b getOrigin] bx by
  expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : $ax > $bx)}
}}} [$block getRows]]
set ::rows {}
set row_index 0
foreach row $::row_objects {
  set box [$row getBBox]
  lappend ::rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}]]
  set ::taken($row_index) {}
  incr row_index
}

proc take {row_index x0 x1} {
  lappend ::taken($row_index) [list $x0 $x1]
  set ::taken($row_index) [lsort -real -index 0 $::taken($row_index)]
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set index 0
  foreach row $::rows {
    lassign $row y
    if {$y >= $y0 - 1e-6 && $y < $y1 - 1e-6} {
      take $index $x0 $x1
    }
    incr index
  }
}

# Free place for a cell of a given width nearest to (x y): row index and left edge, by the distance of the
# cell's centre along x plus along y. Rows farther than the window along y are not searched.
proc nearest_place {x y width {window 4.0}} {
  set best {}
  set best_cost Inf
  set index 0
  foreach row $::rows {
    lassign $row row_y row_start row_end
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $window} {
      incr index
      continue
    }
    set start $row_start
    set spans {}
    foreach span $::taken($index) {
      lassign $span taken_start taken_end
      if {$taken_end > $row_start && $taken_start < $row_end} {
        lappend spans $span
      }
    }
    foreach span [concat $spans [list [list $row_end $row_end]]] {
      lassign $span taken_start taken_end
      set taken_start [expr {min($taken_start, $row_end)}]
      if {$taken_start - $start >= $width - 1e-6} {
        set left [expr {min(max($x - $width / 2, $start), $taken_start - $width)}]
        set left [expr {$row_start + round(($left - $row_start) / $::site_width) * $::site_width}]
        if {$left < $start - 1e-6} {
          set left [expr {$left + $::site_width}]
        }
        if {$left + $width <= $taken_start + 1e-6} {
          set cost [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $left]
          }
        }
      }
      set start [expr {max($start, $taken_end)}]
    }
    incr index
  }
  return $best
}

# Core clock net that feeds the ungated registers: the output of the root multiplexer behind the core_clk port
proc core_clock_net {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  while 1 {
    set loads [lsort -unique [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]]
    if {[llength $loads] != 1} {
      utl::error FLW 960 "core_clk reaches [llength $loads] cells ahead of its root multiplexer"
    }
    set inst [[ord::get_db_block] findInst [lindex $loads 0]]
    set net [[$inst getFirstOutput] getNet]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
  }
}
set ::clock_net [core_clock_net]

# One cluster around (x y): the tie cell first, then flops and gates, each in the nearest free place. Every
# input is tied low but the flops' clocks, which join the core clock tree so that the timer clocks them and the
# tree builder balances them with the rest.
set ::clusters {}
proc place_cluster {x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set index [llength $::clusters]
  set name [format "%sc%02d" $::spare_prefix $index]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set cells {}
  foreach entry [concat [list $::spare_tie_entry] $::spare_cluster_entries] {
    lassign $entry master_name kind count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 961 "no cell $master_name for the spare clusters"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    for {set copy 0} {$copy < $count} {incr copy} {
      set place [nearest_place $x $y $width]
      if {![llength $place]} {
        set place [nearest_place $x $y $width 12.0]
      }
      if {![llength $place]} {
        utl::error FLW 962 "no room for $master_name near ([format %.1f $x] [format %.1f $y])"
      }
      lassign $place row_index left
      lassign [lindex $::rows $row_index] row_y
      take $row_index $left [expr {$left + $width}]
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      set row [lindex $::row_objects $row_index]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($left * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus LOCKED
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $::clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      lappend cells $inst
    }
  }
  set xs [lmap inst $cells { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu} }]
  set ys [lmap inst $cells { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu} }]
  lappend ::clusters [list $name [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $cells]
}

# Largest distance from (x y) to any cell of a cluster, from the box of the cells' centres
proc cluster_reach {x y cluster} {
  lassign $cluster - x0 y0 x1 y1
  expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}
}

set ::spare_tie_entry $spare_tie
set ::spare_cluster_entries $spare_cluster

# Lattice of centres: rows of centres one radius apart, centres two radii apart along a row, every other row
# shifted by one radius. The rows count down from the core's north edge, where the pin band's logic is, so that
# the top row of centres lies on that edge. Centres beyond the east edge are pulled onto it, which brings them no
# farther from any point inside the core.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set radius $spare_lattice_um
set columns [expr {int(ceil(($core_right - $core_left) / (2 * $radius)))}]
set centres {}
for {set j 0} {$core_top - $j * $radius > $core_bottom - $radius} {incr j} {
  set y [expr {max($core_top - $j * $radius, $core_bottom)}]
  for {set i 0} {$i <= $columns} {incr i} {
    set x [expr {min($core_left + (2 * $i + $j % 2) * $radius, $core_right)}]
    dict set centres [format "%.1f %.1f" $x $y] [list $x $y]
  }
}

# A centre with no free row within 6 um, in a macro or a channel, is left out. The pass below covers its part.
set dropped 0
dict for {key centre} $centres {
  lassign $centre x y
  set place [nearest_place $x $y 1.0 6.0]
  if {![llength $place]} {
    incr dropped
    continue
  }
  lassign $place row_index left
  if {abs($left + 0.5 - $x) + abs([lindex $::rows $row_index 0] + $::row_height / 2 - $y) > 6.0} {
    incr dropped
    continue
  }
  place_cluster $x $y
}

# Points of the rows that no cluster reaches, where a centre fell into a macro or a channel and its cluster went
# to one side, each get a cluster of their own. The rows are sampled every 2 um, every fourth row, and a sample
# counts as reached only 2 um inside the reach, which covers the points between samples.
set samples {}
set index 0
foreach row $::rows {
  if {$index % 4 == 0} {
    lassign $row row_y row_start row_end
    for {set x $row_start} {$x <= $row_end} {set x [expr {$x + 2.0}]} {
      lappend samples [list $x [expr {$row_y + $::row_height / 2}]]
    }
  }
  incr index
}
set added 0
foreach sample $samples {
  set reached 0
  foreach cluster $::clusters {
    if {[cluster_reach {*}$sample $cluster] <= $::spare_reach - 2.0} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    place_cluster {*}$sample
    incr added
  }
}

# Repair, buffering and legalization leave the spares alone. The flops get theirs after the clock tree
# (flow/clock_schedule.tcl), since the tree builder moves them from the root net to its leaves.
foreach cluster $::clusters {
  set name [lindex $cluster 0]
  foreach inst [lindex $cluster end] {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [sta::db_to_sta_inst $inst]
    }
  }
  set_dont_touch [get_nets ${name}_tie_lo]
}
global_connect

# Spare list for the checks: instance, cell, cluster and place of the lower left corner in um
set list_file $::env(RESULTS_DIR)/spare_cells.txt
set out [open $list_file w]
set count 0
foreach cluster $::clusters {
  set name [lindex $cluster 0]
  foreach inst [lindex $cluster end] {
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    incr count
  }
}
close $out
utl::info FLW 963 "spare cells: [llength $::clusters] clusters ([expr {[llength $::clusters] - $added}] on the lattice,\
  $dropped lattice points left out, $added added for reach), $count cells"

# Spare cells of a layout against the plan, the insertion record and the netlist
source flow/kit_views.tcl
source flow/spare_plan.tcl

set check "spare cells"

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Faults by rule, in the order the rules are checked
set faults {}
proc fault {rule message} {
  dict lappend ::faults $rule $message
}

# Inputs
foreach name {SPARE_DEF SPARE_NETLIST SPARE_RECORD PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(SPARE_DEF)
set netlist_file $::env(SPARE_NETLIST)
set record_file $::env(SPARE_RECORD)
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$list_file ne ""} {
  file delete $list_file
}
foreach file [concat [list $def_file $netlist_file $record_file] $used_file] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

set started [clock milliseconds]
read_kit_lef
if {[catch {read_def $def_file} message]} {
  fail "$def_file can't be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $def_file"
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan by kind: cell and count, the tie cell included
set plan_kinds {}
foreach entry [concat [list $spare_tie] $spare_cluster] {
  lassign $entry cell kind count
  if {[$db findMaster $cell] eq "NULL"} {
    fail "the plan names $cell, which the kit's LEF does not hold"
  }
  dict set plan_kinds $kind [list $cell $count]
}
set tie_kind [lindex $spare_tie 1]

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc signal_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

# Net names as the DEF and the netlist spell them: escapes dropped
proc plain {name} {
  string trim [string map {\\ {}} $name]
}

# Standard cells and spares. Fill, decap, taps, end caps and antenna cells are left out.
set spare_pattern "^([regsub -all {\W} $spare_prefix {\\&}]c\[0-9\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$"
set cell_area 0.0
set spare_area 0.0
set block_cells {}
set spares {}
set cluster_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set spare [string match $spare_prefix* $name]
  if {!$spare && (![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]])} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {!$spare} {
    lappend block_cells $inst
    continue
  }
  set spare_area [expr {$spare_area + [area_um2 $master]}]
  if {![regexp $spare_pattern $name -> cluster kind copy]} {
    fault naming "$name does not read as cluster, kind and copy"
    continue
  }
  dict set spares $name [list $inst $cluster $kind]
  dict lappend cluster_members $cluster $name
}
if {![dict size $spares]} {
  fail "no instance named $spare_prefix* in $def_file"
}
if {![llength $block_cells]} {
  fail "no standard cell in $def_file"
}

# Spares that a metal-only change has used: one instance a line. Each must be a spare that is connected, and its
# cluster no longer counts as full.
set used {}
if {$used_file ne ""} {
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {![dict exists $spares $line]} {
      fault used "$line of [file tail $used_file] is not a spare of the DEF"
      continue
    }
    dict set used $line 1
  }
  close $channel
  if {![dict size $used]} {
    fail "no used spare in $used_file"
  }
}

# Insertion record: instance, cell, cluster, x and y of the lower left corner in um, orientation
set channel [open $record_file]
set record_lines [split [read $channel] \n]
close $channel
set recorded {}
set line_number 0
foreach line $record_lines {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} continue
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] \
      || ![string is double -strict [lindex $fields 4]]} {
    fault record "line $line_number of [file tail $record_file] is not instance, cell, cluster, x, y, orientation"
    continue
  }
  lassign $fields name cell cluster x y orient
  if {[dict exists $recorded $name]} {
    fault record "$name is recorded twice"
    continue
  }
  dict set recorded $name 1
  if {![dict exists $spares $name]} {
    fault missing "$name of the record is not in the DEF"
    continue
  }
  lassign [dict get $spares $name] inst name_cluster
  if {$cluster ne $name_cluster} {
    fault record "$name is recorded in $cluster"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fault resized "$name is $master, recorded as $cell"
  }
  lassign [$inst getLocation] inst_x inst_y
  set dx [expr {$inst_x - round($x * $dbu)}]
  set dy [expr {$inst_y - round($y * $dbu)}]
  if {$dx || $dy} {
    fault moved [format "%s is off its recorded place by (%+.3f %+.3f) um" $name \
      [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  }
  if {[$inst getOrient] ne $orient} {
    fault moved "$name is turned to [$inst getOrient], recorded as $orient"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault unfixed "$name is [$inst getPlacementStatus], not FIXED"
  }
}
if {![dict size $recorded]} {
  fail "no spare in $record_file"
}
dict for {name value} $spares {
  if {![dict exists $recorded $name]} {
    fault unrecorded "$name is not in the record"
  }
}

# Contents of every cluster against the plan. A cluster that misses the plan is left out of the reach.
set full_clusters {}
dict for {cluster names} $cluster_members {
  set kinds {}
  foreach name $names {
    lassign [dict get $spares $name] inst - kind
    dict lappend kinds $kind $inst
  }
  set full 1
  foreach name $names {
    if {[dict exists $used $name]} {
      set full 0
    }
  }
  dict for {kind plan} $plan_kinds {
    lassign $plan cell count
    set found [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
    if {$found != $count} {
      fault contents "$cluster holds $found $kind where the plan has $count"
      set full 0
    }
    if {$found} {
      foreach inst [dict get $kinds $kind] {
        if {[[$inst getMaster] getName] ne $cell} {
          fault contents "[$inst getName] is [[$inst getMaster] getName] where the plan has $cell"
          set full 0
        }
      }
    }
  }
  foreach kind [dict keys $kinds] {
    if {![dict exists $plan_kinds $kind]} {
      fault contents "$cluster holds [llength [dict get $kinds $kind]] $kind, which the plan does not list"
      set full 0
    }
  }
  if {$full} {
    lappend full_clusters $cluster
  }
}

# Source of a clock net, up through buffers and inverters: a port, the first other cell, or nothing
proc clock_source {net} {
  for {set steps 0} {$steps < 64} {incr steps} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return {open {}}
}

# Net of the core clock tree: driven by a buffer alone, and reaching the core_clk port through buffers, either
# directly or through the root multiplexer. A gated branch stops at its clock gate and fails.
proc clock_leaf_fault {net} {
  if {[llength [$net getBTerms]]} {
    return "[$net getName] is on a port"
  }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    return "[$net getName] has [llength $drivers] drivers"
  }
  set master [[[lindex $drivers 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    return "[$net getName] is driven by [$master getName], not a clock buffer"
  }
  lassign [clock_source $net] kind source
  if {$kind eq "port" && $source eq "core_clk"} {
    return ""
  }
  if {$kind eq "cell"} {
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_source [$iterm getNet]] eq {port core_clk}} {
        return ""
      }
    }
    return "[$net getName] comes from [$source getName] ([[$source getMaster] getName]), which core_clk does not feed"
  }
  return "[$net getName] does not come from core_clk"
}

# Connections. Every input but a flop's clock is on its own cluster's tie net, and every output but the tie's is
# unloaded.
set tie_nets {}
dict for {cluster names} $cluster_members {
  set tie_net [$block findNet ${cluster}_tie_lo]
  if {$tie_net eq "NULL"} {
    fault tie "$cluster has no net ${cluster}_tie_lo"
    continue
  }
  dict set tie_nets $cluster $tie_net
  if {[llength [$tie_net getBTerms]]} {
    fault tie "${cluster}_tie_lo reaches a port"
  }
  set drivers [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    fault tie "${cluster}_tie_lo has [llength $drivers] drivers"
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set member [expr {[dict exists $spares $name] && [lindex [dict get $spares $name] 1] eq $cluster}]
    set kind [expr {$member ? [lindex [dict get $spares $name] 2] : ""}]
    if {[$iterm isOutputSignal]} {
      if {$kind ne $tie_kind} {
        fault tie "${cluster}_tie_lo is driven by $name/$pin"
      }
    } elseif {!$member || $pin eq "CLK"} {
      fault tie "${cluster}_tie_lo loads $name/$pin"
    }
  }
}
dict for {name value} $spares {
  lassign $value inst cluster kind
  if {[dict exists $used $name]} {
    set tied {}
    foreach iterm [$inst getITerms] {
      if {[signal_pin $iterm] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [dict exists $tie_nets $cluster] && [$iterm getNet] eq [dict get $tie_nets $cluster]} {
        lappend tied [[$iterm getMTerm] getName]
      }
    }
    set driven [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1 ? $iterm : [continue]}
    }]
    if {[llength $tied] || ![llength $driven]} {
      fault used "$name is listed as used but [expr {[llength $tied] ? "has [join $tied ,] tied" : "drives nothing"}]"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$kind eq $tie_kind} {
        if {$net eq "NULL" || ![dict exists $tie_nets $cluster] || $net ne [dict get $tie_nets $cluster]} {
          fault tie "$name/$pin does not drive ${cluster}_tie_lo"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fault output "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      fault [expr {$pin eq "CLK" ? "clock" : "tie"}] "$name/$pin is open"
    } elseif {$pin eq "CLK"} {
      set problem [clock_leaf_fault $net]
      if {$problem ne ""} {
        fault clock "$name/CLK: $problem"
      }
    } elseif {![dict exists $tie_nets $cluster] || $net ne [dict get $tie_nets $cluster]} {
      fault tie "$name/$pin is on [$net getName], not ${cluster}_tie_lo"
    }
  }
}

# Netlist, read as text: one statement per instance, the spares taken by their names
set channel [open $netlist_file]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set netlist_spares {}
foreach statement [split $text ";"] {
  if {[string first $spare_prefix $statement] < 0} continue
  if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
  if {![string match $spare_prefix* $name] || $cell in {wire input output inout assign module}} continue
  if {[dict exists $netlist_spares $name]} {
    fault netlist "$name is in the netlist twice"
    continue
  }
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.\s*(\w+)\s*\(([^()]*)\)} $body] {
    dict set pins $pin [plain $net]
  }
  dict set netlist_spares $name [list $cell $pins]
}
if {![dict size $netlist_spares]} {
  fault netlist "no instance named $spare_prefix* in [file tail $netlist_file]"
}
dict for {name value} $netlist_spares {
  if {![dict exists $spares $name]} {
    fault netlist "$name of the netlist is not in the DEF"
  }
}
dict for {name value} $spares {
  if {![dict exists $netlist_spares $name]} {
    fault netlist "$name is not in the netlist"
    continue
  }
  set inst [lindex $value 0]
  lassign [dict get $netlist_spares $name] cell pins
  if {$cell ne [[$inst getMaster] getName]} {
    fault netlist "$name is $cell in the netlist and [[$inst getMaster] getName] in the DEF"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set netlist_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {[$iterm isInputSignal] || [lindex $value 2] eq $tie_kind} {
      set def_net [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
      if {$netlist_net ne $def_net} {
        fault netlist "$name/$pin is on '$netlist_net' in the netlist and on '$def_net' in the DEF"
      }
    } elseif {$netlist_net ne "" && ![dict exists $used $name]} {
      # A dangling net that the DEF also leaves dangling is accepted, since writers keep such nets.
      set pattern "\\(\\s*\\\\?[regsub -all {\W} $netlist_net {\\&}]\\s*\\)"
      if {$net eq "NULL" || [plain [$net getName]] ne $netlist_net || [regexp -all $pattern $text] > 1} {
        fault netlist "$name/$pin drives $netlist_net in the netlist"
      }
    }
  }
}

# Spares by kind
set kind_count {}
set kind_area {}
dict for {name value} $spares {
  lassign $value inst cluster kind
  set key [list $kind [[$inst getMaster] getName]]
  dict incr kind_count $key
  if {![dict exists $kind_area $key]} {
    dict set kind_area $key 0.0
  }
  dict set kind_area $key [expr {[dict get $kind_area $key] + [area_um2 [$inst getMaster]]}]
}
puts [format "%-8s %-22s %6s %10s" kind cell count "area um2"]
foreach key [lsort -index 0 [dict keys $kind_count]] {
  puts [format "%-8s %-22s %6d %10.2f" {*}$key [dict get $kind_count $key] [dict get $kind_area $key]]
}
puts [format "%-31s %6d %10.2f" total [dict size $spares] $spare_area]
puts ""

# Clusters: centre of their cells, and the corners of those centres turned by 45 degrees, so that the largest
# Manhattan distance from a point to any cell of the cluster is exact and takes four comparisons.
puts [format "%-12s %9s %9s %6s" cluster "x um" "y um" cells]
set corners {}
foreach cluster [lsort [dict keys $cluster_members]] {
  set sum_x 0.0
  set sum_y 0.0
  lassign {Inf -Inf Inf -Inf} sum_low sum_high difference_low difference_high
  foreach name [dict get $cluster_members $cluster] {
    lassign [centre [lindex [dict get $spares $name] 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_low [expr {min($sum_low, $x + $y)}]
    set sum_high [expr {max($sum_high, $x + $y)}]
    set difference_low [expr {min($difference_low, $x - $y)}]
    set difference_high [expr {max($difference_high, $x - $y)}]
  }
  set count [llength [dict get $cluster_members $cluster]]
  set full [expr {$cluster in $full_clusters ? "" : "  not full"}]
  puts [format "%-12s %9.2f %9.2f %6d%s" $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $full]
  if {$full eq ""} {
    lappend corners [list $cluster $sum_low $sum_high $difference_low $difference_high]
  }
}
puts ""

# Reach: for every cell, the nearest full cluster by its farthest cell
proc worst_reach {cells corners} {
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set best Inf
    set best_cluster ""
    foreach corner $corners {
      lassign $corner cluster sum_low sum_high difference_low difference_high
      set reach [expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, \
        $difference_high - $difference)}]
      if {$reach < $best} {
        set best $reach
        set best_cluster $cluster
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [$inst getName]
      set worst_cluster $best_cluster
    }
  }
  list $worst $worst_cell $worst_cluster
}
if {![llength $corners]} {
  fault reach "no full cluster"
  set reach_text "no full cluster"
} else {
  lassign [worst_reach $block_cells $corners] worst_reach worst_cell worst_cluster
  set reach_text [format "worst reach %.2f um at %s to %s" $worst_reach $worst_cell $worst_cluster]
  if {$worst_reach > $spare_reach_um && ![dict size $used]} {
    fault reach [format "%s is %.2f um from the farthest cell of %s, the nearest full cluster, over the %.1f um limit" \
      $worst_cell $worst_reach $worst_cluster $spare_reach_um]
  }
}

# Reach by kind: for every cell, the nearest free spare of each kind that a cluster holds. The tie cell is left
# out, because it holds its own cluster's inputs and is no gate for a change.
proc nearest_spare_reach {points spares} {
  set worst -1.0
  set worst_cell ""
  set worst_spare ""
  foreach point $points {
    lassign $point x y name
    set best Inf
    foreach spare $spares {
      lassign $spare spare_x spare_y spare_name
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $spare_name
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
      set worst_spare $nearest
    }
  }
  list $worst $worst_cell $worst_spare
}

set cell_points [lmap inst $block_cells { list {*}[centre $inst] [$inst getName] }]
set free_spares {}
dict for {name value} $spares {
  lassign $value inst cluster kind
  if {![dict exists $used $name]} {
    dict lappend free_spares $kind [list {*}[centre $inst] $name]
  }
}
set kind_reach {}
foreach entry $spare_cluster {
  set kind [lindex $entry 1]
  set free [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}]
  if {![llength $free]} {
    dict set kind_reach $kind {0 {} {} {}}
    continue
  }
  dict set kind_reach $kind [list [llength $free] {*}[nearest_spare_reach $cell_points $free]]
}
puts "reach by kind: worst distance from a standard cell to the nearest free spare of the kind, along x plus along y\
  between cell centres"
puts [format "%-8s %6s %9s  %-22s %s" kind free "worst um" "nearest spare" cell]
dict for {kind reach} $kind_reach {
  lassign $reach free distance cell spare
  if {$free} {
    puts [format "%-8s %6d %9.2f  %-22s %s" $kind $free $distance $spare $cell]
  } else {
    puts [format "%-8s %6d %9s" $kind 0 "none free"]
  }
}
puts ""

# Spare area against the cells, of the spares that are left. The 1% floor is the project's target for a layout
# whose spares are all unused.
set used_area 0.0
set used_kinds {}
foreach name [dict keys $used] {
  lassign [dict get $spares $name] inst cluster kind
  set used_area [expr {$used_area + [area_um2 [$inst getMaster]]}]
  dict lappend used_kinds $kind $name
}
if {[dict size $used]} {
  puts [format "used %d spares of %d clusters, %.2f um2" [dict size $used] \
    [llength [lsort -unique [lmap name [dict keys $used] {lindex [dict get $spares $name] 1}]]] $used_area]
  foreach kind [lsort [dict keys $used_kinds]] {
    puts "used $kind [llength [dict get $used_kinds $kind]]: [lsort -dictionary [dict get $used_kinds $kind]]"
  }
  puts [format "left %d spares, %d full clusters of %d" [expr {[dict size $spares] - [dict size $used]}] \
    [llength $full_clusters] [dict size $cluster_members]]
}
set spare_area [expr {$spare_area - $used_area}]
set minimum_share_pct 1.0
set share_pct [expr {100.0 * $spare_area / $cell_area}]
if {$share_pct < $minimum_share_pct && ![dict size $used]} {
  fault area [format "spares take %.2f%% of standard-cell area, under %.1f%%" $share_pct $minimum_share_pct]
}

puts [format "spare area %.2f um2 of %.2f um2 standard-cell area (%.2f%%), %d block cells" $spare_area $cell_area \
  $share_pct [llength $block_cells]]
puts "$reach_text ([expr {[dict size $used] ? "a figure once spares are used" : "limit $spare_reach_um um"}]),\
  the exact largest Manhattan distance between cell centres"
puts "checked in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

# Faults: every one listed, then the first of each rule in the result line
if {[dict size $faults]} {
  set total 0
  set summary {}
  dict for {rule messages} $faults {
    foreach message $messages {
      puts "fault $rule: $message"
    }
    incr total [llength $messages]
    lappend summary "$rule [llength $messages] ([lindex $messages 0])"
  }
  fail "$total [expr {$total == 1 ? "fault" : "faults"}], [join $summary {, }]"
}

# Hand-off list, written only for a layout that passes
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
if {$list_file ne ""} {
  set temporary $list_file.tmp
  set channel [open $temporary w]
  puts $channel "# Spare cells of [$block getName], generated by scripts/check_spares.tcl from [file tail $def_file];\
    do not edit. Columns: instance, kind, cell, cluster, x and y of the lower left corner in um, DEF orientation,\
    state (free, or used by a metal-only change), net of each input pin."
  set reach_fields [lmap {kind reach} $kind_reach {
    expr {[lindex $reach 0] ? [format "%s %.2f" $kind [lindex $reach 1]] : "$kind none free"}
  }]
  puts $channel "# Reach by kind in um, the largest distance along x plus along y from a standard cell's centre to\
    the centre of the nearest free spare of the kind: [join $reach_fields {, }]."
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] inst cluster kind
    lassign [$inst getLocation] x y
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
    }]
    puts $channel [string trimright [format "%-22s %-6s %-20s %-10s %9.3f %9.3f %-2s %-4s %s" $name $kind \
      [[$inst getMaster] getName] $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [dict get $orientations [$inst getOrient]] [expr {[dict exists $used $name] ? "used" : "free"}] \
      [join $inputs]]]
  }
  close $channel
  file rename -force $temporary $list_file
  puts "spare list written to $list_file"
}

if {[dict size $used]} {
  puts [format "PASS %s: %d of %d cells used, %d full clusters left, %.2f%% of standard-cell area left, %s" $check \
    [dict size $used] [dict size $spares] [llength $full_clusters] $share_pct $reach_text]
} else {
  puts [format "PASS %s: %d clusters, %d cells, %.2f%% of standard-cell area, %s (limit %.1f um)" $check \
    [dict size $cluster_members] [dict size $spares] $share_pct $reach_text $spare_reach_um]
}

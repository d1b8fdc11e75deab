# Floorplan trial at placement or global route: setup slack at SS by class of path, wire length of the macro
# groups' buses, and the overflow that the global route's log gives
source scripts/inputs.tcl
source flow/kit_views.tcl

set check "floorplan trial"
require_files {ODB database SDC constraints}
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  fail "stage $stage is not placed or routed"
}

# The constraints propagate the clocks once the tree is built
read_kit_liberty SS
read_db $::env(ODB)
set ::clock_tree_built [expr {$stage eq "routed"}]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the global route in the database, or of the placement
if {$stage eq "routed"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Macro groups by master and name
proc macro_group {inst} {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeregfile_128x64 { return [expr {[string match *fifo* [$inst getName]] ? "FIFO" : "posterior"}] }
    fakeram_256x64 { return samples }
    fakeram7_64x256 { return differences }
    fakeram7_256x32 { return signs }
  }
  return ""
}

# Worst setup slack by class of path: crossings, ports, each macro group in and out, the ACS loops, the decoder's
# registers and the other registers
proc pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  [ord::get_db_block] findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
}

set endpoint_count [llength [sta::endpoints]]
set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1] {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    fail "slack '$slack' is no number"
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  set end_name [string map {\\ {}} [get_full_name $end]]
  if {[$path_end is_path_delay] || $launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
    set class "crossings"
  } elseif {[$start is_top_level_port] || [$end is_top_level_port]} {
    set class "ports"
  } elseif {$start_inst ne "NULL" && [macro_group $start_inst] ne ""} {
    set class "from [macro_group $start_inst]"
  } elseif {$end_inst ne "NULL" && [macro_group $end_inst] ne ""} {
    set class "into [macro_group $end_inst]"
  } elseif {[string match g_half*.u_detector.u_acs.* $end_name]} {
    set class "ACS loops"
  } elseif {[string match u_decoder.* $end_name]} {
    set class "decoder registers"
  } else {
    set class "other registers"
  }
  if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $slack $end_name [expr {[dict exists $classes $class] ? \
      [lindex [dict get $classes $class] 2] + 1 : 1}]]
  } else {
    dict set classes $class [lreplace [dict get $classes $class] 2 2 [expr {[lindex [dict get $classes $class] 2] + 1}]]
  }
}
if {![dict size $classes]} {
  fail "no timed path found"
}
puts "\n== setup at SS, $stage wires"
puts [format "%-22s %9s %9s  %s" class endpoints "worst ps" "worst endpoint"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] slack name count
  puts [format "%-22s %9d %+9.1f  %s" $class $count $slack $name]
}
puts [format "%-22s %9s %+9.1f" all "" [expr {[worst_slack -max] * 1.0}]]

# Half-perimeter wire length of the signal nets on each macro group's pins, every net counted once for a group
set seen {}
set lengths {}
set nets {}
foreach inst [$block getInsts] {
  set group [macro_group $inst]
  if {$group eq ""} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $group,[$net getName]]} continue
    dict set seen $group,[$net getName] 1
    set box [$net getTermBBox]
    dict incr nets $group
    if {![dict exists $lengths $group]} {
      dict set lengths $group 0.0
    }
    dict set lengths $group [expr {[dict get $lengths $group] + ([$box dx] + [$box dy]) / double($dbu)}]
  }
}
puts "\n== bus wire length, half perimeter"
puts [format "%-12s %6s %10s %8s" group nets "length um" "mean um"]
foreach group {samples FIFO posterior differences signs} {
  if {![dict exists $nets $group]} {
    fail "no nets found on the $group macros"
  }
  set length [dict get $lengths $group]
  puts [format "%-12s %6d %10.0f %8.1f" $group [dict get $nets $group] $length [expr {$length / [dict get $nets $group]}]]
}

# Overflow from the flow's log of the global route
if {$stage eq "routed"} {
  if {![info exists ::env(ROUTE_LOG)] || ![file readable $::env(ROUTE_LOG)]} {
    fail "no global route log given in ROUTE_LOG"
  }
  set channel [open $::env(ROUTE_LOG)]
  set log [read $channel]
  close $channel
  set lines [split $log \n]
  set first [lsearch -all -glob $lines {*Final congestion report:*}]
  if {![llength $first]} {
    fail "no congestion table in $::env(ROUTE_LOG)"
  }
  set first [lindex $first end]
  set last [lsearch -start $first -glob $lines {Total *}]
  if {$last < 0} {
    fail "the congestion table has no total line"
  }
  set table [join [lrange $lines $first $last] \n]
  if {![regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} [lindex $lines $last] -> overflow]} {
    fail "the congestion table's total line is not read: [lindex $lines $last]"
  }
  regexp {Total wirelength: (\d+) um} [lindex [regexp -all -inline {Total wirelength: \d+ um} $log] end] -> wire_length

  # Repair after the route reroutes the nets it touched, and the router then reports the overflow that is left
  set final $overflow
  foreach line [lrange $lines $last end] {
    if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
      set final $tracks
    } elseif {[string match {*Incremental routing*left an overflow*} $line]} {
      set final unreported
    } elseif {[string match {*stored no congestion markers*} $line]} {
      set final 0
    }
  }
  puts "\n== global route"
  puts $table
  puts "overflow $overflow tracks after the route, $final after its repair; total wire length $wire_length um"
  puts [lindex [regexp -all -inline {Tightest area[^\n]*} $log] end]
}
puts "floorplan trial: reported"

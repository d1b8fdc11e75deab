# Gate of the placed design
source flow/kit_views.tcl

read_kit_liberty SS
read_db $::env(ODB)

# Every constraint names something, every endpoint is constrained, every macro is legal and every supply pin is
# connected. Any miss stops the flow.
set failures {}

# Constraints: an object query that finds nothing is an error while the layout constraints are read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
  lappend failures "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

# Endpoints and registers without a clock or a constraint
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend failures "unconstrained endpoints"
}
if {![check_setup -no_clock -verbose]} {
  lappend failures "registers without a clock"
}

# Macros: fixed, inside the core, on the site grid, unrotated and apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name is off the site grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  lappend failures "placement: $violations violations"
}

# Supplies: every supply pin on the net of its kind, and each grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "grid of $net is not whole"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 930 "[llength $failures] placement checks failed"
}
puts "placement checks passed: constraints, endpoints, [llength $macros] macros, supplies"

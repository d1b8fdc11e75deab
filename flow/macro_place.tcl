# Macro placement along the data flow, each macro found by its master and instance path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Instances of a master whose full name matches a pattern, in name order
proc find_macro_insts {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Every origin lies on a multiple of 2.16 um in y (rows of 0.27 and M4 tracks of 0.048, so every macro pin sits
# on a track) and on the site grid of 0.054 um in x. R0 faces the pins west, MY east. Each macro snaps away
# from the neighbour it is measured from, so that no channel shrinks.
proc put_macro {inst x y orientation {snap ceil} {snap_y ceil}} {
  set x [expr {[tcl::mathfunc::$snap [expr {$x / 0.054 + ($snap eq "ceil" ? -1e-6 : 1e-6)}]] * 0.054}]
  set y [expr {[tcl::mathfunc::$snap_y [expr {$y / 2.16 + ($snap_y eq "ceil" ? -1e-6 : 1e-6)}]] * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return [list $x $y]
}

# Rows are cut out of each channel that pin edges face, and out of gaps too narrow for a tap cell, so that
# no cell stands there. Placement blockages would leave the taps and end caps of those rows stranded.
proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    set west_count [expr {max(0, ($x1 - $x) / $pitch)}]
    set east_start [expr {min($count, ($x2 - $x + $pitch - 1) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_count $pitch
    }
    if {$east_start < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $east_start * $pitch}] $y $orient HORIZONTAL \
        [expr {$count - $east_start}] $pitch
    }
  }
}

set fifo [find_macro_insts fakeregfile_128x64 *fifo* 1]
set posterior [lsearch -all -inline -not -exact [find_macro_insts fakeregfile_128x64 * 9] [lindex $fifo 0]]

# A pair holds the same slice of both posterior sets, which share its fill data and its lanes: order the
# posterior macros by their innermost index first.
set posterior [lmap pair [lsort -dictionary -index 0 [lmap inst $posterior {
  list [lreverse [regexp -all -inline {\d+} [$inst getName]]] $inst
}]] { lindex $pair 1 }]
set samples [find_macro_insts fakeram_256x64 * 4]
set differences [find_macro_insts fakeram7_64x256 * 2]
set signs [find_macro_insts fakeram7_256x32 * 2]

# Clearances
set band 30.0
set channel 8.0
set wide_channel 12.0
set row_gap 2.16
set macro_top [expr {$core_top - $band}]

# The level's arrangement. south_row puts every group in one row along the south edge. The compact outline is too
# narrow for that row: samples_split moves the sample buffers up under the pin band, and posterior_block stacks the
# posterior pairs in two tiers.
set arrangement $::env(MACRO_ARRANGEMENT)
if {$arrangement ni {south_row samples_split posterior_block}} {
  utl::error FLW 904 "unknown macro arrangement $arrangement"
}

set sample_width [macro_width [lindex $samples 0]]
set sample_height [macro_height [lindex $samples 0]]
if {$arrangement eq "samples_split"} {
  # Sample buffers: two facing pairs just below the pin band, one for each half. The first stands at the west end
  # and the second at the east end of the band's row, against the difference macros' channel, so that the
  # decoder's lanes below reach the band between them.
  set difference_width [macro_width [lindex $differences 0]]
  set y [expr {$macro_top - $sample_height}]
  set pair_width [expr {2 * $sample_width + $channel}]
  set x $core_left
  foreach {west_inst east_inst} $samples pair {0 1} {
    if {$pair == 1} {
      set x [expr {$core_right - $difference_width - $wide_channel - $pair_width - 0.054}]
    }
    lassign [put_macro $west_inst $x $y MY ceil floor] west_x samples_y
    lassign [put_macro $east_inst [expr {$west_x + $sample_width + $channel}] $y R0 ceil floor] east_x
    clear_rows [expr {$west_x + $sample_width}] $samples_y $east_x [expr {$samples_y + $sample_height}]
    set x [expr {$east_x + $sample_width + 0.054}]
    if {$pair == 0} {
      set samples_right [expr {$east_x + $sample_width}]
    }
  }
} else {
  # Sample buffers: two columns at the west edge whose pin edges face a shared channel
  set west_column $core_left
  set east_column [expr {$core_left + $sample_width + $channel}]
  foreach inst $samples column {west west east east} row {0 1 0 1} {
    set y [expr {$core_bottom + $row * ($sample_height + $row_gap)}]
    if {$column eq "west"} {
      lassign [put_macro $inst $west_column $y MY] x y
      set channel_left [expr {$x + $sample_width}]
    } else {
      lassign [put_macro $inst $east_column $y R0] x y
      set channel_right $x
      set samples_right [expr {$x + $sample_width}]
    }
    set samples_top [expr {$y + $sample_height}]
  }
  clear_rows $channel_left $core_bottom $channel_right $samples_top
}

# FIFO back to back with the sample buffers, just below the pin band, facing the detectors
set fifo_height [macro_height $fifo]
lassign [put_macro $fifo $samples_right [expr {$macro_top - $fifo_height}] MY ceil floor] fifo_x fifo_y
clear_rows [expr {$fifo_x + [macro_width $fifo]}] $fifo_y [expr {$fifo_x + [macro_width $fifo] + $channel}] \
  [expr {$fifo_y + $fifo_height}]

# Posterior macros along the south edge, in pairs whose pin edges face a shared channel. In the block the pairs
# stand in two tiers against the sign macros, and the lower tier's channels open into the upper tier's.
set posterior_width [macro_width [lindex $posterior 0]]
set posterior_height [macro_height [lindex $posterior 0]]
set difference_width [macro_width [lindex $differences 0]]
set sign_width [macro_width [lindex $signs 0]]
switch $arrangement {
  south_row {
    set x $samples_right
    set tiers {0 0 0 0}
  }
  samples_split {
    set x $core_left
    set tiers {0 0 0 0}
  }
  posterior_block {
    set pair_width [expr {2 * $posterior_width + $channel + 0.054}]
    set signs_left [expr {$core_right - $difference_width - $wide_channel - 2 * $sign_width - $channel}]
    set x [expr {$signs_left - 2 * $pair_width - 0.054}]
    set tiers {0 0 1 1}
  }
}
set posterior_left $x
set posterior_right $x
set previous_tier [lindex $tiers 0]
foreach {west_inst east_inst} $posterior tier $tiers {
  if {$tier != $previous_tier} {
    set x $posterior_left
  }
  set previous_tier $tier
  set y [expr {$core_bottom + $tier * ($posterior_height + $row_gap)}]
  lassign [put_macro $west_inst $x $y MY] west_x pair_y
  lassign [put_macro $east_inst [expr {$west_x + $posterior_width + $channel}] $y R0] east_x
  clear_rows [expr {$west_x + $posterior_width}] $pair_y $east_x [expr {$pair_y + $posterior_height}]
  # Pairs stand back to back one site apart. Snapped to the site grid alone they would stand 0.01 um apart,
  # under the spacing of the macros' M1 to M3 obstructions.
  set x [expr {$east_x + $posterior_width + 0.054}]
  set posterior_right [expr {max($posterior_right, $x)}]
}
if {$arrangement eq "posterior_block"} {
  clear_rows $posterior_left [expr {$core_bottom + $posterior_height}] $posterior_right \
    [expr {$core_bottom + $posterior_height + $row_gap}]
}

# Difference macros stacked at the east edge, pin edges west, with a wide channel in front
set difference_height [macro_height [lindex $differences 0]]
set difference_x [expr {$core_right - $difference_width}]
foreach inst $differences row {0 1} {
  lassign [put_macro $inst $difference_x [expr {$core_bottom + $row * ($difference_height + $row_gap)}] R0 floor] \
    difference_x difference_y
}
set difference_top [expr {$difference_y + $difference_height}]
clear_rows [expr {$difference_x - $wide_channel}] $core_bottom $difference_x $difference_top
if {$difference_top > $macro_top} {
  utl::error FLW 902 "difference macros reach [format %.1f $difference_top] um, into the pin band"
}

# Sign macros in the south-east corner, a facing pair west of the wide channel
set sign_height [macro_height [lindex $signs 0]]
set east_x [expr {$difference_x - $wide_channel - $sign_width}]
set west_x [expr {$east_x - $channel - $sign_width}]
if {$west_x < $posterior_right} {
  utl::error FLW 903 "sign macros overlap the posterior row by [format %.1f [expr {$posterior_right - $west_x}]] um"
}
lassign [put_macro [lindex $signs 1] $east_x $core_bottom R0 floor] east_x
lassign [put_macro [lindex $signs 0] [expr {$east_x - $channel - $sign_width}] $core_bottom MY floor] west_x
clear_rows [expr {$west_x + $sign_width}] $core_bottom $east_x [expr {$core_bottom + $sign_height}]

# Gaps too narrow for a tap cell, beside the sign macros
set narrow_gap 14.0
if {$west_x - $posterior_right < $narrow_gap} {
  clear_rows $posterior_right $core_bottom $west_x [expr {$core_bottom + $posterior_height}]
}
clear_rows [expr {$east_x + $sign_width}] $core_bottom $difference_x [expr {$core_bottom + $sign_height}]

# Floorplan picture of the final layout: macros by role, placed cells and the north pins
source flow/picture_setup.tcl

read_layout_without_wires $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Label with a white outline, readable over cells, macros and background alike
proc put_label {x y text size} {
  set halo 0.3
  foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
    add_label -position [list [expr {$x + $dx * $halo}] [expr {$y + $dy * $halo}]] -anchor center -color white \
      -size $size $text
  }
  add_label -position [list $x $y] -anchor center -color black -size $size $text
}

# Macro roles: label, highlight group (0 green, 2 cyan, 3 magenta, 4 red, 7 blue), master, instance pattern
set roles {
  FIFO             7 fakeregfile_128x64 *fifo*      1
  "sample buffers" 2 fakeram_256x64     *           4
  posterior        0 fakeregfile_128x64 *posterior* 8
  differences      3 fakeram7_64x256    *difference* 2
  signs            4 fakeram7_256x32    *sign*      2
}
set macro_top -inf
foreach {label group master pattern count} $roles {
  set found 0
  set top -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    gui::highlight_inst [$inst getName] $group
    set top [expr {max($top, [[$inst getBBox] yMax] / double($dbu))}]
    incr found
  }
  if {$found != $count} {
    utl::error FLW 990 "expected $count $label macros ($master, $pattern), found $found"
  }
  set macro_top [expr {max($macro_top, $top)}]

  # A group that stands in two places, such as the sample buffers of the compact outline, gets a label at each
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]]
  }
  set clusters {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2 y_mid y_top
    if {[llength $clusters] && $x1 - [lindex $clusters end 1] < 20.0} {
      lassign [lindex $clusters end] c1 c2 cy ct
      if {$y_top > $ct} {
        set cy $y_mid
        set ct $y_top
      }
      lset clusters end [list $c1 [expr {max($c2, $x2)}] $cy $ct]
    } else {
      lappend clusters [list $x1 $x2 $y_mid $y_top]
    }
  }
  foreach cluster $clusters {
    lassign $cluster x1 x2 y_mid
    put_label [expr {($x1 + $x2) / 2}] $y_mid $label 18
  }
}

# Pin groups along the north edge, by interface
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
foreach {label pattern} {samples smp_* records rec_* AHB-Lite h* scan scan_*} {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $positions] == 0} {
    utl::error FLW 991 "no pins match $pattern"
  }
  set positions [lsort -real $positions]
  put_label [expr {([lindex $positions 0] + [lindex $positions end]) / 2}] [expr {$die_top + 9.0}] $label 16
}

# Macro-free band under the pins, from the core's top edge down to the highest macro, shown at the east end
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_x [expr {[$core xMax] / double($dbu) - 4.0}]
gui::add_ruler $band_x $core_top $band_x $macro_top
put_label [expr {$band_x - 14.0}] [expr {$core_top - 11.0}] "pin band" 16
put_label [expr {$band_x - 14.0}] [expr {$core_top - 19.0}] [format "%.1f um" [expr {$core_top - $macro_top}]] 16

# Cells and macros on white, the north pins on M5, no power grid
plain_display M5
gui::set_display_controls "Rulers" color black

# One pixel per row (0.27 um), so that the rows of cells draw as even grey lines. The area is the die with a
# margin, and room above it for the pin labels.
set pixel 0.27
set area [list [expr {[$die xMin] / double($dbu) - 20 * $pixel}] [expr {[$die yMin] / double($dbu) - 20 * $pixel}] \
  [expr {[$die xMax] / double($dbu) + 20 * $pixel}] [expr {$die_top + 60 * $pixel}]]
save_image -area $area -resolution $pixel $::env(IMAGE)

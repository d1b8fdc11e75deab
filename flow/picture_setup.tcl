# Design and view settings shared by the pictures of the final layout
source flow/kit_views.tcl

# The final DEF without its wires. Pins are drawn only while their nets are shown, so the wires are dropped from
# this session's copy of the design instead of hiding the nets.
proc read_layout_without_wires {def} {
  read_kit_lef
  read_def $def
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Cells and macros on white, without names, pins, power grid or scale bar; layers listed are shown
proc plain_display {layers} {
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Each cluster's number, 3 um above (side above) or below its cells, black with a white outline. The clusters are
# a dict of cluster name to the x and y of its cells' centres in um.
proc label_clusters {clusters side} {
  dict for {cluster points} $clusters {
    set xs {}
    set ys {}
    foreach {x y} $points {
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {$side eq "above"} {
      set y [expr {[tcl::mathfunc::max {*}$ys] + 3.0}]
    } else {
      set y [expr {[tcl::mathfunc::min {*}$ys] - 3.0}]
    }
    set text [string trimleft [string range $cluster 1 end] 0]
    if {$text eq ""} {
      set text 0
    }
    foreach {dx dy} {-0.3 -0.3 -0.3 0.3 0.3 -0.3 0.3 0.3} {
      add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor center -color white -size 10 $text
    }
    add_label -position [list $x $y] -anchor center -color black -size 10 $text
  }
}

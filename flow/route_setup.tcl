# Routing blockages on M5 along the pin edge of every macro

# M5 is free over the macros, so the router would reach their M4 edge pins with vias from above. The M4 pad of
# such a via runs into the ends of the macro's own M4 supply stripes, 0.048 um inside the edge. A strip of
# 0.3 um on M5 keeps the vias outside, so each pin is left on M4.
set block [ord::get_db_block]
set strip [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

# Setup margin of the repair on global-route parasitics
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

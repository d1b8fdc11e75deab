# Pins, and the clock root cells

source flow/pins.tcl

# The floorplan's own repair comes right after this script and may resize or swap any cell. The root multiplexers'
# cells are kept as instantiated from here to the end of the flow.
set block [ord::get_db_block]
foreach wrapper {u_core_clock_mux u_sample_clock_mux u_bus_clock_mux} {
  foreach cell {u_mux u_select_inv} {
    set inst [$block findInst $wrapper.$cell]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "clock root cell $wrapper.$cell is missing"
    }
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}

# Extraction of routed wires for timing at the slow and fast corners. The parasitics go through a SPEF file,
# because the timer then counts coupling capacitance in full, as sign-off does. Annotated in the session alone,
# the extraction leaves about half the load of the clock nets and 90 ps less insertion delay.
proc extract_wires {rules} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $rules
  set spef [file join [pwd] build/extracted.[pid].spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Database of the changed layout, from the spliced DEF, for the flow's final report and GDS steps

source flow/kit_views.tcl
read_kit_lef
read_def $::env(DEF)
write_db $::env(ODB)

# PARASITICS OF THE HAND-OFF VIEWS
# The views are timed on the extraction that sign-off times the block on, so the layout is read from its
# exported DEF by the open tool that sign-off extracts with.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The platform's technology LEF gives the cuts no resistance, so the kit's nominal values are set, as
# sign-off sets them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)

# PARTITION VIEWS
# One corner a session: with several corners loaded every view takes the slow clock-to-output and
# hides hold at the top. The model is written from the constraints less set_driving_cell, which
# would otherwise add the port driver's delay to every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set model_corner $::env(CORNERS)
if {[llength $model_corner] != 1} {
  error "partition views: give one corner a run, not $model_corner"
}
set stage $::env(ABSTRACT_SOURCE)

set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set model_sdc [open $::env(OBJECTS_DIR)/${stage}_model.sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $model_sdc $line
  }
}
close $source_sdc
close $model_sdc

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(OBJECTS_DIR)/${stage}_model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $model_corner -library_name $::env(DESIGN_NAME)_$model_corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$model_corner.lib
if {$model_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

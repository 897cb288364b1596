# LAYOUT PICTURE
# Drawn by the open tools from the placed DEF, since the router writes a database they cannot read.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Cells, macros, soft blockages and pins, without the supply grid that would cover them
set view {}
foreach option {Nets/Power Nets/Ground Layers/li1 Layers/met1 Layers/mcon} {
  lappend view -display_option [list $option false]
}
save_image -width 1600 {*}$view $::env(REPORTS_DIR)/3_place.png

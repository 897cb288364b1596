# ROUTED LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Routing layers and pins over the cells, without the rails that would cover them
set view {}
foreach option {Nets/Power Nets/Ground Layers/li1 Layers/mcon} {
  lappend view -display_option [list $option false]
}
save_image -width 1600 {*}$view $::env(IMAGE_PNG)

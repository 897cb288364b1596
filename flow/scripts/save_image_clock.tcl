# CLOCK NETS OF THE ROUTED LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Clock nets over the macros and cells, without the signal nets and the supply
set view {}
foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Reset \
                  Layers/li1 Layers/mcon} {
  lappend view -display_option [list $option false]
}
save_image -width 1600 {*}$view $::env(IMAGE_PNG)

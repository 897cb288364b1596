# PICTURE OF HIGHLIGHTED CELLS
# An area of the layout with the cells alone drawn and those that IMAGE_CELLS lists highlighted: the
# ECO's new cells of release 1.1, or the spare cells. IMAGE_NETS adds nets, highlighted in a second
# colour with their wires, as the rerouted nets of a metal-only change.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set handle [open $::env(IMAGE_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
  select -type Inst -name $name -highlight 0
}
close $handle

if {[info exists ::env(IMAGE_NETS)]} {
  set handle [open $::env(IMAGE_NETS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    select -type Net -name $name -highlight 4
  }
  close $handle
}

set view {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/li1 Layers/mcon Layers/met1 Layers/via Layers/met2 Layers/via2
    Layers/met3 Layers/via3 Layers/met4 Layers/via4 Layers/met5} {
  lappend view -display_option [list $option false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $::env(IMAGE_AREA) -width $width {*}$view $::env(IMAGE_PNG)
exit

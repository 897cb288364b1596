# PIN SIDES
# GEM and stub inputs, clocks, resets and test controls enter on the west edge next to the west band.
# LCT outputs leave on the east edge, and so do the scan outputs, because every chain runs west to east.
set west_ports [get_ports {gem_cluster[*] gem_bc0 stub_word[*] stub_strobe stub_bc0 clk_core clk_gem rst_core_n rst_gem_n scan_en test_mode scan_in[*]}]
set east_ports [get_ports {lct_word[*] lct_strobe lct_bc0 scan_out[*]}]

set sided {}
foreach port [concat $west_ports $east_ports] {
  lappend sided [get_full_name $port]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $sided} {
    error "port [get_full_name $port] has no side in the pin plan"
  }
}

set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports

# PIN POSITIONS
# Each signal pin keeps the layer, shape, edge and order that it has in the slot of release 1.1 (and of
# releases 1.2 to 1.4). Along its edge a pin moves with the edge's length, scaled from the slot's die to
# this one and snapped to the met3 tracks, and it keeps the slot's spacing of 1.36 um to the pin below.
set slot [open $::env(PIN_SLOT_DEF)]
set text [read $slot]
close $slot
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> slot_width slot_height]} {
  error "pin plan: no die in $::env(PIN_SLOT_DEF)"
}
set slot_width [expr {$slot_width / 1000.0}]
set slot_height [expr {$slot_height / 1000.0}]
set scale [expr {$die_height / $slot_height}]
set track 0.68
set spacing 1.36

set pins {}
foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text] {
  set pin_x [expr {($x + ($x0 + $x1) / 2.0) / 1000.0}]
  set pin_y [expr {($y + ($y0 + $y1) / 2.0) / 1000.0}]
  set width [expr {($x1 - $x0) / 1000.0}]
  set height [expr {($y1 - $y0) / 1000.0}]
  if {$pin_x < $slot_width / 2} {
    set edge west
  } else {
    set edge east
    set pin_x [expr {$die_width - ($slot_width - $pin_x)}]
  }
  lappend pins [list $edge $pin_y $name $layer $pin_x $width $height]
}

set placed 0
foreach edge {west east} {
  set below -1e9
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge slot_y name layer pin_x width height
    set pin_y [expr {(round($slot_y * $scale / $track - 0.5) + 0.5) * $track}]
    if {$pin_y < $below + $spacing - 1e-6} {
      set pin_y [expr {$below + $spacing}]
    }
    set below $pin_y
    place_pin -pin_name $name -layer $layer -location [list $pin_x $pin_y] -pin_size [list $width $height]
    incr placed
  }
}
if {$placed != [llength $sided]} {
  error "pin plan: the slot gives $placed signal pins for [llength $sided] ports"
}
puts [format "pin plan: %d pins placed in the slot's order, scaled by %.4f" $placed $scale]

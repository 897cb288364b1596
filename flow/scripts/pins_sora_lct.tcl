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

# SLOT OF RELEASE 1.1
# Chip assembly keeps a place for the block, so every signal pin goes exactly where release 1.1 has it:
# the same layer, shape and position, read from the slot's DEF. The pin placer leaves such pins alone.
set slot [open $::env(PIN_SLOT_DEF)]
set text [read $slot]
close $slot
set dbu 1000.0
set placed 0
foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text] {
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]
  incr placed
}
if {$placed != [llength $sided]} {
  error "pin plan: the slot gives $placed signal pins for [llength $sided] ports"
}
puts "pin plan: $placed pins placed as in the slot"

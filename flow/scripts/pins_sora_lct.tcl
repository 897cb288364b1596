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

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Rails on met1 and straps on met4, which are also the block's supply pins. The top joins them from
# met5, so the block keeps met5 free. Straps sit 108.8 um apart to leave met4 to the signals.
define_pdn_grid -name block -voltage_domains CORE -pins met4
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 108.8 -offset 27.2
add_pdn_connect -grid block -layers {met1 met4}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1, straps on met4 where the logic is and on met5 across the whole core. The met5 straps
# are the block's supply pins. Sizes follow the static drop budget in the floorplan notes: met4 is
# also the top signal layer, so its straps stay 108.8 um apart, and met5 carries no signal.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.8 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The SRAMs' vccd1 and vssd1 and the partition's VDD and VSS are met4 straps. The core grid's met5
# straps cross them and join them here.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {met4 met5}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells {sora_match} -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {met4 met5}

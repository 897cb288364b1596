# A tie cell that abuts some cells breaks npc.2 on sky130, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

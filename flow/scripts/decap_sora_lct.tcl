# DECOUPLING
# Decap cells go into free sites before detailed routing, where the vectorless drop of VDD is deepest.
# Each cell is given the capacitance of the gate oxide under its two transistors (8.4 fF/um2). The
# 200 pF in all take about 5,000 cells and 58,000 um2 of the free rows, and the logic draws about
# 146 pC from VDD in each cycle of clk_core at the workload's 21 mW.
analyze_power_grid -net VDD
insert_decap -target_cap 200 -net VDD -cells {
  sky130_fd_sc_hd__decap_12 0.056
  sky130_fd_sc_hd__decap_8 0.034
  sky130_fd_sc_hd__decap_6 0.023
  sky130_fd_sc_hd__decap_4 0.012
  sky130_fd_sc_hd__decap_3 0.007
}
global_connect
check_placement -verbose

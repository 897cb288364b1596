read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(MODEL_CELL_LIB)
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# The port driver's delay belongs to the top, so the SDC's driving cell is left out of the model.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(MODEL_TOP)_$::env(MODEL_CORNER) $::env(MODEL_LIB)

# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAMs' views limit address and mask slew to 0.04 ns, which no cell of the library meets. The
# flow's copy of the views drops that limit, and sign-off lists those pins as macro pins held to this one.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% either way.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# CROSSINGS
# clk_core and clk_gem are asynchronous. Every path between them is a Gray pointer into a two-stage
# synchronizer, a FIFO word read two core cycles after its pointer, or a reset into the other domain's
# synchronizer. One core period bounds each of them, without the clock trees, and no hold relation exists.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_gem] -to [get_clocks clk_core]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_gem]
set_false_path -hold -from [get_clocks clk_gem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_gem]

# RESETS
# The reset pins assert asynchronously and reach only the reset synchronizers, or every clear pin while
# test_mode bypasses them. Their delay is bounded by one core period and they have no hold relation.
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_core_n rst_gem_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_gem_n}]

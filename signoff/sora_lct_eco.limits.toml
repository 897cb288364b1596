# Sora-LCT top level after the 1.1 ECO: the specification's limits, the same as the top's
kind = "block"
kit = "sky130hd"
cells = 44000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 12.475

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_gem"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_gem"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

[[timing.port]]
name = ["gem_*"]
modes = ["func"]
input_ns = [0.0, 11.2]

[[timing.port]]
name = ["stub_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["lct_*"]
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_crossing_cycles"
max = 2.0

[[goal]]
figure = "bench_full_crossings"
min = 1000

[[goal]]
figure = "bench_latency_max"
max = 11

[[goal]]
figure = "latency_spread"
value = "bench_latency_max - bench_latency_min"
max = 0

[[goal]]
figure = "die_area_um2"
max = 5192079

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 12.475 [get_ports clk_core]
create_clock -name clk_gem -period 24.95 [get_ports clk_gem]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_gem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_gem]

# TEST CONTROLS
# Functional mode: no scan shift, and the reset synchronizers and SRAM enables are not bypassed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sora_lct.common.sdc

# GEM INTERFACE
set gem_clock [at_mean_arrival clk_gem]
set gem_inputs [get_ports {gem_cluster[*] gem_bc0}]
set_input_delay {*}$gem_clock -max 11.2 $gem_inputs
set_input_delay {*}$gem_clock -min 0.0 $gem_inputs

# STUB INTERFACE
set core_clock [at_mean_arrival clk_core]
set stub_inputs [get_ports {stub_word[*] stub_strobe stub_bc0}]
set_input_delay {*}$core_clock -max 5.0 $stub_inputs
set_input_delay {*}$core_clock -min 0.0 $stub_inputs

# LCT INTERFACE
set lct_outputs [get_ports {lct_word[*] lct_strobe lct_bc0}]
set_output_delay {*}$core_clock -max 6.2 $lct_outputs
set_output_delay {*}$core_clock -min 0.0 $lct_outputs

# TEST PORTS
set gem_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set gem_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$gem_clock -max 5.0 $gem_scan_in
set_input_delay {*}$gem_clock -min 0.0 $gem_scan_in
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$gem_clock -max 6.2 $gem_scan_out
set_output_delay {*}$gem_clock -min 0.0 $gem_scan_out
set_output_delay {*}$core_clock -max 6.2 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$core_clock -max 5.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$gem_clock -max 5.0 -add_delay $test_inputs
set_input_delay {*}$gem_clock -min 0.0 -add_delay $test_inputs

source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from the tester at 20 MHz in scan shift.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_gem -period 50.0 [get_ports clk_gem]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_gem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_gem]

# TEST CONTROLS
# Scan shift: the chains are selected, the clock gates are held open, the reset synchronizers are
# bypassed and the SRAM enables are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sora_lct.common.sdc

# GEM DOMAIN PORTS
# In shift every port is timed to its domain's tester clock with a fifth of the period outside.
set gem_clock [at_mean_arrival clk_gem]
set gem_inputs [get_ports {gem_cluster[*] gem_bc0 scan_in[0] scan_in[1]}]
set gem_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$gem_clock -max 10.0 $gem_inputs
set_input_delay {*}$gem_clock -min 0.0 $gem_inputs
set_output_delay {*}$gem_clock -max 10.0 $gem_outputs
set_output_delay {*}$gem_clock -min 0.0 $gem_outputs

# CORE DOMAIN PORTS
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {stub_word[*] stub_strobe stub_bc0 scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {lct_word[*] lct_strobe lct_bc0 scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# TEST CONTROL PORTS
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 10.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$gem_clock -max 10.0 -add_delay $test_inputs
set_input_delay {*}$gem_clock -min 0.0 -add_delay $test_inputs

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 12.475 [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# Functional mode: no scan shift, and the clock gates' test enables are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sora_match.common.sdc

# COPAD INPUTS
# The top's SEC-DED decode drives them without a register, so the top keeps most of the cycle.
set core_clock [at_mean_arrival clk_core]
set copad_inputs [get_ports {copad_valid[*] copad_data[*]}]
set_input_delay {*}$core_clock -max 7.8 $copad_inputs
set_input_delay {*}$core_clock -min 0.0 $copad_inputs

# STUB AND CONTROL INPUTS
set stub_inputs [get_ports {stub_word[*] phase_a flush match_window[*] rst_n}]
set_input_delay {*}$core_clock -max 4.5 $stub_inputs
set_input_delay {*}$core_clock -min 0.0 $stub_inputs

# PAIRING OUTPUTS
set pair_outputs [get_ports {pair_* cathode_strip[*]}]
set_output_delay {*}$core_clock -max 7.5 $pair_outputs
set_output_delay {*}$core_clock -min 0.0 $pair_outputs

# TEST PORTS
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 4.5 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 7.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# TEST CONTROLS
# Scan shift: the chains are selected and the clock gates are held open by their test enables.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sora_match.common.sdc

# PORTS
# In shift every port is timed to the 20 MHz tester clock with a fifth of the period outside.
set core_clock [at_mean_arrival clk_core]
set inputs [get_ports {copad_valid[*] copad_data[*] stub_word[*] phase_a flush match_window[*] rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 10.0 $inputs
set_input_delay {*}$core_clock -min 0.0 $inputs
set_output_delay {*}$core_clock -max 10.0 [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]

source constraints/sora_match.func.sdc

# CLOCKS
create_clock -name clk_core -period 6.0 [get_ports clk_core]

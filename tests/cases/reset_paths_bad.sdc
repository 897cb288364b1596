create_clock -name clk -period 12.475 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports d]

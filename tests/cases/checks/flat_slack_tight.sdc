# Flat timing case: a clock that no register path meets (ps, fF)
create_clock -name clk -period 30 [get_ports clk]
set_input_delay -clock clk 0 [get_ports a]
set_output_delay -clock clk 0 [get_ports z]
set_load 1 [get_ports z]

# Slow case constraints

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock clk 100 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]

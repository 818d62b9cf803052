# a period shorter than the partition's output path
create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]

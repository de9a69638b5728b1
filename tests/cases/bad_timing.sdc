# Bad clock tree and timing case

create_clock -name clk -period 714 [get_ports clk]
set_input_delay -clock clk 0 [get_ports in_data]
set_output_delay -clock clk 0 [get_ports out_data]

# Written by tests/cases/views/make_cases.py
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports din*]
set_output_delay -clock clk 100 [get_ports dout]

create_clock -name clk -period 1017.25 [get_ports clk]
set_input_delay 407 -clock clk [get_ports fe_payload]

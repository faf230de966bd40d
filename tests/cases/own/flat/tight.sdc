# a 1 ns clock behind two weak buffers with heavy loads, so setup and insertion both fail
create_clock -name clk -period 1.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 0.2 [get_ports {d rst_n}]
set_output_delay -clock clk 0.2 [get_ports q*]
set_load 0.01 [all_outputs]

# shift mode of the hand-made layout
create_clock -name clk -period 10000 [get_ports clk]

# the tester drives the data input 200 ps before the clock edge that
# launches the first flop, so its hold check fails as a scan input's would
set_input_delay -clock clk -max 3000 [get_ports d_in]
set_input_delay -clock clk -min -200 [get_ports d_in]
set_output_delay -clock clk -max 3000 [get_ports q_out]
set_output_delay -clock clk -min 0 [get_ports q_out]

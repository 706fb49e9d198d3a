create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [get_clocks reg_clk]
set_case_analysis 0 [get_ports scan_en]

# the core clock is missing, so every register of its domain is unclocked
set_input_delay 2250 -clock reg_clk [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay 2250 -clock reg_clk [get_ports {reg_ack reg_rdata*}]

# shift mode holds the scan and clock-gate test enable high
set_case_analysis 1 [get_ports scan_en]

# tester clocks
# both clock pins are driven in phase by the tester, so the two clocks are
# timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

source constraints/common.sdc

# scan flop data inputs
# a scan flop takes SI while scan_en is high and never captures D, but the
# library's hold check at D holds whatever SE is, which had hold repair pad
# D pins whose paths run between the two clocks only in this mode; the scan
# shift simulation asserts that every scan flop takes SI at every shift edge.
# paths from the ports keep the check, since a clocked port keeps its hold
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# core ports
set core_in [get_ports {enq_valid* enq_data* rate_valid rate_data* rel_ready scan_in*}]
set core_out [get_ports {enq_ready rate_ready rel_valid* rel_data* scan_out*}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 3000 $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max 3000 $register_out
set_output_delay {*}$register_port -min 0 $register_out

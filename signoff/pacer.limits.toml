# Ersekujvar-PACER sign-off limits, from the specification

kind = "block"
kit = "asap7"

# set at twice the estimate of about 80,000 cells, because synthesis settings alone move the count by half
cells = 160000

[limits]
# 3% per rail at 1.25 times the power-virus power; static drop is linear in current
ir_drop_pct = 2.4

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.952

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clock ports driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# enqueue, from the adjacent neighbor
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# rate updates, from the congestion-control engine across the die
[[timing.port]]
name = "rate_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# release
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# register port, on reg_clk
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "reg_addr"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "reg_wdata"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "reg_rdata"
modes = ["func"]
output_ns = [0.0, 2.25]

# scan shift, every port against the tester's 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counts 2.5 mW when active at 1.05 GHz; the macro models carry no power
[power.macro_mw]
fakeram_256x64 = 2.5
fakeram_256x128 = 2.5
fakeregfile_128x64 = 2.5

# sustained throughput of the power-virus workload, in lane operations per cycle
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.0

# outline fixed at RTL freeze: 3:2 at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 52364.0

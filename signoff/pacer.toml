include = ["signoff/pacer.limits.toml", "signoff/pacer.bumps.toml"]
design = "design.json"

# the build folder, which -D work=... can point elsewhere
[vars]
work = "build"

[files]
synth = "$work/synth/pacer.v"
def = "$work/pacer/final.def"
gds = "$work/pacer/final.gds"

# the power virus over its steady window, fed at the bumps that
# signoff/pacer.bumps.toml lists
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func_case.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/pacer_macro_fault_pkg.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/pacer_macro_fault_pkg.sv", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$work/kit/fakeregfile_128x64.lef"
model = ["models/pacer_macro_fault_pkg.sv", "models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains with their lockup latches are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each sampled by a two-flop synchronizer in its own domain and used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.done"]
stages = 2
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regport.command_write", "u_regport.command_addr", "u_regport.command_wdata", "u_regport.result"]
reason = "command and read data are held by the handshake and sampled only after the synchronized request or acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops, transparent while reg_clk is low, so skew between the two trees cannot race the shift"

# planned figures of release 1.7 (run record of release 1.7, section
# Plan): release 1.6's timing, so that no timing is given back, and release
# 1.6's bounds for area and logic power, which the layout of the release's
# RTL meets; the spare cells stay out of them: their 231.2 um2 and, at the
# power corner, 1.5 uW of leakage and 24.4 uW of internal power of the spare
# flops (record "Spare cells of release 1.4")
[[goal]]
figure = "cell_area_without_spares_um2"
value = "cell_area_um2 - 231.2"
max = 19700

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw - 0.0259"
max = 45.0

# release 1.6's worst, so that no timing is lost
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0877

[[goal]]
figure = "hold_slack_ns"
min = 0.00718

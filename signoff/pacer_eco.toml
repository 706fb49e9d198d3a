include = ["signoff/pacer.limits.toml", "signoff/pacer.bumps.toml"]
design = "$work/eco/design.json"

# the build folder, which -D work=... can point elsewhere
[vars]
work = "build"

# the patched RTL, resynthesized as the release was, and the layout that the
# ECO made from the release's routed database
[files]
synth = "$work/eco/synth/pacer.v"
def = "$work/eco/final.def"
gds = "$work/eco/final.gds"

# the release's routed layout before fill; signal wires end on M7, so the
# power layers above and their vias stay as released
[frozen]
start = "$work/pacer/12_eco.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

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

# bounds on the change, from the plan of the ECO of review row 27 (run
# record of release 1.3): 688 new cells and 1,852 nets whose pins change,
# times release 1.1's ratios of added to planned cells (1.39) and of
# rerouted to planned nets (1.86), plus a tenth; 587 gates of the old cones
# lose every load and are removed, plus a tenth; no cell of the release
# moves or changes size
[[goal]]
figure = "cells_added"
max = 1050

[[goal]]
figure = "cells_removed"
max = 650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3800

# no timing lost against release 1.2, whose whole sign-off gave 61.5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0615

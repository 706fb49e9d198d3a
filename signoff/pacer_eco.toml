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

# the release's routed layout before fill; the except list is what make
# eco-except prints, and is made anew when the patches change
[frozen]
start = "$work/pacer/12_eco.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_109846_", "_110093_", "_110098_", "_110101_", "_110104_", "_110131_",
  "_110135_", "_114340_", "_115631_", "_115633_", "_115634_", "_115638_",
  "_115639_", "_117073_", "_117687_", "_117693_", "_117694_", "_118562_",
  "_119405_", "_123525_", "_123529_", "_123530_", "_123531_", "_123653_",
  "_123673_", "_125914_", "_132401_", "_132402_", "_140627_", "_140635_",
  "_140641_", "_140643_", "_141013_", "_141014_", "_141015_", "_141263_",
  "_145210_", "_145211_", "_146419_", "_147731_", "_147733_", "_147734_",
  "_149806_", "_152461_", "_152645_", "_152646_", "_152647_", "_152923_",
  "_152924_", "_153219_", "_153311_", "_153312_", "_153313_", "_153324_",
  "_153328_", "_153335_", "_153336_", "_153341_", "_153342_", "_153346_",
  "_153348_", "_153350_", "_153351_", "_153353_", "_153358_", "_153406_",
  "_157322_", "_157323_", "_157325_", "_157326_", "_157371_", "_157623_",
  "_157635_", "_157636_", "_157637_", "_157638_", "_157668_", "_157758_",
  "_157759_", "_157760_", "_157761_", "_157768_", "_157769_", "_157822_",
  "_157823_", "_157840_", "_157845_", "_157846_", "_157849_", "_157851_",
  "_157854_", "_157855_", "_157860_", "_157861_", "_161203_", "_161204_",
  "_161205_", "_161208_", "_161209_", "_161228_", "_161229_", "_161230_",
  "_161231_", "_161232_", "_162340_", "_162341_", "_165027_", "_165369_",
  "_165370_", "_165373_", "_165374_", "_165388_", "_165389_", "_165390_",
  "_165391_", "_165392_", "_165416_", "_165626_", "_165627_", "_165629_",
  "_165630_", "_165631_", "_165635_", "_165638_", "_168964_", "_169500_",
  "_169509_", "_169510_", "_169511_", "_169512_", "_169513_", "_169514_",
  "_169515_", "_169525_", "_169576_", "_171938_", "_171948_", "_171950_",
  "_171951_", "_171953_", "_171954_", "_171964_", "_171968_", "_171969_",
  "_176272_", "_177108_", "_178329_", "_178330_", "_178331_", "_178697_",
  "_179156_", "_179164_", "_179314_", "_179315_", "_179316_", "_179317_",
  "_179743_", "_179879_", "_179938_", "_179939_", "_179940_", "_179969_",
  "_179970_", "_179979_", "_179980_", "_181071_", "_181072_", "_181074_",
  "_181075_", "_181076_", "_181077_", "_181078_", "_181079_", "_181080_",
  "_181081_", "_181082_", "_181083_", "_181084_", "_181085_", "_181086_",
  "_181132_", "_181148_", "_181149_", "_181150_", "_181151_", "_181152_",
  "_181153_", "_181154_", "_181155_", "_181156_", "_181157_", "_181158_",
  "_181159_", "_181160_", "_181161_", "_181162_", "_181163_", "_181164_",
  "_181356_", "_181358_", "_181359_", "_182506_", "_182521_", "_182530_",
  "_182531_", "_182703_", "_182704_", "_182705_", "_182706_", "_183178_",
  "_183179_", "_183676_", "_183677_", "_183678_", "_183679_", "_183680_",
  "_183681_", "_184009_", "_184029_", "_184030_", "_184031_", "_184032_",
  "_184033_", "_184034_", "_184035_", "_184036_", "_184037_", "_184038_",
  "_184039_", "_184040_", "_184041_", "_184042_", "_184043_", "_184044_",
  "_184045_", "_184046_", "_184047_", "_184048_", "_184049_", "_184050_",
  "_184051_", "_184052_", "_184053_", "_184054_", "_184055_", "_184056_",
  "_184057_", "_184058_", "_184059_", "_184060_", "_184061_", "_184062_",
  "_184063_", "_184136_", "_184137_", "_184138_", "_184139_", "_184140_",
  "_184141_", "_184142_", "_184143_", "_184144_", "_184145_", "_184146_",
  "_184147_", "_184148_", "_184149_", "_184150_", "_184151_", "_184152_",
  "_184153_", "_184154_", "_184155_", "_184156_", "_184157_", "_184158_",
  "_184159_", "_184160_", "_184161_", "_184162_", "_184163_", "_184164_",
  "_184165_", "_184278_", "_184279_", "_184280_", "_184281_", "_184539_",
  "_184540_", "_184541_", "_184542_", "_184543_", "_184544_", "_184545_",
  "_184573_", "_184574_", "_184575_", "_184576_", "_184577_", "_184578_",
  "_184579_", "_184580_", "_184581_", "_184582_", "_184583_", "_184584_",
  "_184585_", "_184586_", "_184587_", "_184588_", "_184589_", "_184590_",
  "_184591_", "_184592_", "_184593_", "_184594_", "_184595_", "_184596_",
  "_184597_", "_184598_", "_185268_", "_185269_", "load_slew22480", "rebuffer10287",
  "rebuffer10659", "rebuffer17561", "rebuffer18323", "rebuffer19368", "rebuffer19662", "rebuffer26964",
  "rebuffer5014", "rebuffer7100", "rebuffer9324", "remap21237", "remap21471", "remap21508",
  "remap21509", "remap21760", "remap21800", "remap21801", "remap22329", "remap24349",
  "u_lane_0.u_release_engine.due_all$_DFFE_PP_", "u_lane_0.u_release_engine.due_behind$_DFF_P_", "u_lane_1.u_release_engine.due_all$_DFFE_PP_", "u_lane_1.u_release_engine.due_behind$_DFF_P_", "u_lane_2.u_release_engine.due_all$_DFFE_PP_", "u_lane_2.u_release_engine.due_behind$_DFF_P_",
  "u_lane_3.u_release_engine.due_all$_DFFE_PP_", "u_lane_3.u_release_engine.due_behind$_DFF_P_",
]
reason = "the ECO removes the gates of the old cones that only the changed registers and clock gates read, and adds two registers to each lane, each of which joins the clock tree at the leaf net of its nearest neighbour"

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

# bounds on the change, from the cone plan of eco/rtl.patch: 580 new cells
# (8 of them registers) and 1,457 nets to route, with half as much again for
# the repair's buffers and twice the nets for the neighbours that the router
# moves; the old cones held 342 cells that nothing else reads
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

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
  "_109346_", "_109846_", "_110085_", "_110093_", "_110095_", "_110098_", "_110101_", "_110104_",
  "_110108_", "_110109_", "_110116_", "_110122_", "_110127_", "_110131_", "_110135_", "_111284_",
  "_114340_", "_115631_", "_115634_", "_115638_", "_115639_", "_117684_", "_117687_", "_117689_",
  "_117694_", "_117927_", "_117928_", "_118273_", "_118497_", "_118530_", "_118541_", "_118543_",
  "_118562_", "_118564_", "_119405_", "_123524_", "_123525_", "_123529_", "_123530_", "_123531_",
  "_123653_", "_125183_", "_125189_", "_125914_", "_126100_", "_126302_", "_126324_", "_126505_",
  "_126554_", "_126559_", "_126565_", "_126571_", "_126572_", "_126976_", "_126978_", "_128224_",
  "_128225_", "_128226_", "_128393_", "_128395_", "_128728_", "_128733_", "_128747_", "_128751_",
  "_128755_", "_128757_", "_128860_", "_132401_", "_132402_", "_132878_", "_140605_", "_140627_",
  "_140635_", "_140636_", "_140637_", "_140638_", "_140639_", "_140640_", "_140641_", "_140642_",
  "_140643_", "_140901_", "_140909_", "_141014_", "_141015_", "_141263_", "_145209_", "_145210_",
  "_145211_", "_147731_", "_147733_", "_147734_", "_148406_", "_148407_", "_149806_", "_149813_",
  "_149814_", "_149858_", "_149860_", "_149861_", "_149895_", "_152645_", "_152646_", "_152647_",
  "_152795_", "_152923_", "_152924_", "_152926_", "_153193_", "_153194_", "_153195_", "_153203_",
  "_153219_", "_153226_", "_153231_", "_153311_", "_153312_", "_153313_", "_153324_", "_153328_",
  "_153333_", "_153335_", "_153336_", "_153341_", "_153342_", "_153343_", "_153344_", "_153345_",
  "_153346_", "_153347_", "_153348_", "_153349_", "_153350_", "_153351_", "_153353_", "_153354_",
  "_153355_", "_153357_", "_153358_", "_153361_", "_153406_", "_153407_", "_157281_", "_157319_",
  "_157320_", "_157322_", "_157323_", "_157325_", "_157326_", "_157371_", "_157596_", "_157597_",
  "_157623_", "_157626_", "_157629_", "_157635_", "_157636_", "_157637_", "_157638_", "_157668_",
  "_157758_", "_157759_", "_157760_", "_157761_", "_157768_", "_157769_", "_157823_", "_157838_",
  "_157840_", "_157843_", "_157844_", "_157845_", "_157846_", "_157847_", "_157851_", "_157854_",
  "_157855_", "_157861_", "_161203_", "_161204_", "_161205_", "_161208_", "_161209_", "_161228_",
  "_161229_", "_161230_", "_161231_", "_161232_", "_161321_", "_161440_", "_161441_", "_162338_",
  "_162340_", "_162341_", "_162728_", "_162730_", "_162731_", "_162732_", "_163336_", "_163337_",
  "_163338_", "_163339_", "_163341_", "_163342_", "_164680_", "_165027_", "_165369_", "_165370_",
  "_165373_", "_165374_", "_165388_", "_165389_", "_165390_", "_165391_", "_165392_", "_165472_",
  "_165473_", "_165474_", "_165475_", "_165476_", "_165477_", "_165478_", "_165479_", "_165480_",
  "_165481_", "_165482_", "_165483_", "_165484_", "_165485_", "_165486_", "_165487_", "_165488_",
  "_165489_", "_165490_", "_165491_", "_165492_", "_165493_", "_165494_", "_165495_", "_165496_",
  "_165497_", "_165498_", "_165499_", "_165500_", "_165501_", "_165502_", "_165626_", "_165627_",
  "_165628_", "_165629_", "_165630_", "_165631_", "_165633_", "_165634_", "_165635_", "_165638_",
  "_168964_", "_169220_", "_169247_", "_169248_", "_169249_", "_169250_", "_169251_", "_169252_",
  "_169253_", "_169254_", "_169462_", "_169463_", "_169464_", "_169465_", "_169466_", "_169476_",
  "_169477_", "_169478_", "_169479_", "_169480_", "_169481_", "_169482_", "_169483_", "_169484_",
  "_169485_", "_169486_", "_169500_", "_169501_", "_169502_", "_169509_", "_169510_", "_169511_",
  "_169512_", "_169513_", "_169514_", "_169515_", "_169516_", "_169517_", "_169518_", "_169519_",
  "_169520_", "_169525_", "_169576_", "_171894_", "_171896_", "_171897_", "_171898_", "_171972_",
  "_171973_", "_171974_", "_171975_", "_171976_", "_171977_", "_171978_", "_171979_", "_171980_",
  "_171981_", "_171982_", "_171983_", "_171984_", "_171985_", "_171986_", "_171987_", "_171988_",
  "_171989_", "_171990_", "_171991_", "_171992_", "_171993_", "_172674_", "_172675_", "_172677_",
  "_172678_", "_172682_", "_173084_", "_173085_", "_173086_", "_173087_", "_173088_", "_173089_",
  "_173090_", "_173091_", "_173092_", "_173147_", "_173148_", "_173149_", "_173150_", "_173151_",
  "_173152_", "_173153_", "_173154_", "_173155_", "_173156_", "_173157_", "_173594_", "_173595_",
  "_177108_", "_178697_", "_179132_", "_179133_", "_179134_", "_179135_", "_179136_", "_179743_",
  "_179760_", "_179761_", "_179765_", "_179767_", "_179769_", "_179770_", "_179771_", "_179772_",
  "_179865_", "_179869_", "_179870_", "_179871_", "_179872_", "_179875_", "_179876_", "_179877_",
  "_179878_", "_179879_", "_179880_", "_179881_", "_179882_", "_179883_", "_179884_", "_179885_",
  "_179886_", "_179887_", "_179888_", "_179889_", "_179890_", "_179891_", "_179892_", "_179893_",
  "_179894_", "_179895_", "_179896_", "_179938_", "_179939_", "_179940_", "_179941_", "_179942_",
  "_179943_", "_179969_", "_179970_", "_179979_", "_179980_", "_181071_", "_181072_", "_181074_",
  "_181075_", "_181076_", "_181077_", "_181078_", "_181079_", "_181080_", "_181081_", "_181082_",
  "_181083_", "_181084_", "_181085_", "_181086_", "_181148_", "_181149_", "_181150_", "_181151_",
  "_181152_", "_181153_", "_181154_", "_181155_", "_181156_", "_181157_", "_181158_", "_181159_",
  "_181160_", "_181161_", "_181162_", "_181163_", "_181164_", "_181356_", "_181358_", "_181359_",
  "_182531_", "_182604_", "_182841_", "_182867_", "_183178_", "_183179_", "_183676_", "_183677_",
  "_183678_", "_183679_", "_183680_", "_183681_", "_184031_", "_184032_", "_184033_", "_184034_",
  "_184035_", "_184036_", "_184037_", "_184038_", "_184039_", "_184040_", "_184041_", "_184042_",
  "_184043_", "_184044_", "_184045_", "_184046_", "_184047_", "_184048_", "_184049_", "_184050_",
  "_184051_", "_184052_", "_184053_", "_184054_", "_184055_", "_184056_", "_184057_", "_184058_",
  "_184059_", "_184060_", "_184061_", "_184062_", "_184063_", "_184134_", "_184135_", "_184136_",
  "_184137_", "_184138_", "_184139_", "_184140_", "_184141_", "_184142_", "_184143_", "_184144_",
  "_184145_", "_184146_", "_184147_", "_184148_", "_184149_", "_184150_", "_184151_", "_184152_",
  "_184153_", "_184154_", "_184155_", "_184156_", "_184157_", "_184158_", "_184159_", "_184160_",
  "_184161_", "_184162_", "_184163_", "_184164_", "_184165_", "_184278_", "_184279_", "_184280_",
  "_184281_", "_184539_", "_184540_", "_184541_", "_184542_", "_184543_", "_184544_", "_184545_",
  "_184573_", "_184574_", "_184575_", "_184576_", "_184577_", "_184578_", "_184579_", "_184580_",
  "_184581_", "_184582_", "_184583_", "_184584_", "_184585_", "_184586_", "_184587_", "_184588_",
  "_184589_", "_184590_", "_184591_", "_184592_", "_184593_", "_184594_", "_184595_", "_184596_",
  "_184597_", "_184598_", "_185269_", "load_slew22480", "rebuffer10287", "rebuffer10659",
  "rebuffer17534", "rebuffer17561", "rebuffer18323", "rebuffer19253", "rebuffer19254",
  "rebuffer19261", "rebuffer19264", "rebuffer19368", "rebuffer19662", "rebuffer22864",
  "rebuffer26964", "rebuffer5014", "rebuffer7100", "rebuffer9144", "rebuffer9324", "remap21237",
  "remap21471", "remap21508", "remap21509", "remap21760", "remap21800", "remap21801", "remap22329",
  "remap24348", "remap24349", "u_lane_0.u_release_engine.due_all$_DFFE_PP_",
  "u_lane_0.u_release_engine.due_behind$_DFF_P_", "u_lane_1.u_release_engine.due_all$_DFFE_PP_",
  "u_lane_1.u_release_engine.due_behind$_DFF_P_", "u_lane_2.u_release_engine.due_all$_DFFE_PP_",
  "u_lane_2.u_release_engine.due_behind$_DFF_P_", "u_lane_3.u_release_engine.due_all$_DFFE_PP_",
  "u_lane_3.u_release_engine.due_behind$_DFF_P_",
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

# bounds on the change, from the cone plan of eco/rtl.patch: 1,432 new cells
# (8 of them registers) and 2,866 nets to route, with half as much again for
# the repair's buffers and twice the nets for the neighbours that the router
# moves; the old cones held 583 cells that nothing else reads
[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_removed"
max = 650

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

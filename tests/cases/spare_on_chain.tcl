# the first spare flop of lane 0 goes into chain 0 after its eleventh flop
set block [ord::get_db_block]
set channel [open $::env(CHECK_CHAINS)]
set names [lrange [gets $channel] 2 end]
close $channel
set before [$block findInst [lindex $names 10]]
set after [$block findInst [lindex $names 11]]
set spare [$block findInst spare_0_engine_0_0]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect [[$before findITerm QN] getNet]
set link [odb::dbNet_create $block spare_link]
[$spare findITerm QN] connect $link
[$after findITerm SI] disconnect
[$after findITerm SI] connect $link

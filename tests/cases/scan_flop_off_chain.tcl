# the twelfth flop of chain 0 is bypassed, its scan input tied low by a
# spare cluster's tie cell
set block [ord::get_db_block]
set channel [open $::env(CHECK_CHAINS)]
set names [lrange [gets $channel] 2 end]
close $channel
set before [$block findInst [lindex $names 10]]
set skipped [$block findInst [lindex $names 11]]
set after [$block findInst [lindex $names 12]]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$before findITerm QN] getNet]
[$skipped findITerm SI] disconnect
[$skipped findITerm SI] connect [[[$block findInst spare_0_stale_0_tie] findITerm L] getNet]

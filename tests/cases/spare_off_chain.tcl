# the first spare flop of the chains is bypassed, its scan input tied low
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
set through [[$spare findITerm SI] getNet]
set out [[$spare findITerm QN] getNet]
foreach iterm [$out getITerms] {
  if {[$iterm getInst] ne $spare} {
    $iterm disconnect
    $iterm connect $through
  }
}
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect [[$spare findITerm D] getNet]

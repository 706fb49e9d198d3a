set platform $::env(PLATFORM_DIR)
set netlist $::env(ACTIVITY_NETLIST)
set durations $::env(ACTIVITY_DURATIONS)
set saif $::env(ACTIVITY_SAIF)
set scope {workload_dump bench dut}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

foreach file [list $netlist $durations] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# typical corner, at which the power is analyzed
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $::env(KIT_DIR)/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design pacer

# time at 0, at 1 and unknown, and transitions, of each net of the dump
set file [open $durations]
if {[gets $file header] < 0 || ![regexp {^duration (\d+) (\d+)(s|ms|us|ns|ps|fs)$} $header -> duration scale unit]} {
  error "$durations: no duration line"
}
set figures [dict create]
while {[gets $file line] >= 0} {
  lassign $line name low high unknown toggles
  dict set figures $name "(T0 $low) (T1 $high) (TX $unknown) (TC $toggles) (IG 0)"
}
close $file

# names are written unescaped, as in the netlist, because the timer's SAIF
# reader matches them only that way; a name that holds the divider or a
# parenthesis would break the file, so it stops the script
proc saif_name {name} {
  if {[regexp {[/()\s]} $name]} {
    error "the name '$name' cannot be written to SAIF"
  }
  return $name
}

# every pin takes the figures of its net, grouped by instance, and the
# ports their own
set block [ord::get_db_block]
set ports {}
set pins [dict create]
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $figures $name]} {
    incr missing
    continue
  }
  set entry [dict get $figures $name]
  foreach iterm [$net getITerms] {
    dict lappend pins [[$iterm getInst] getName] "([saif_name [[$iterm getMTerm] getName]] $entry)"
  }
}
foreach term [$block getBTerms] {
  if {[dict exists $figures [$term getName]]} {
    lappend ports "([saif_name [$term getName]] [dict get $figures [$term getName]])"
  }
}

set out [open $saif w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"pacer\")"
puts $out "(DIVIDER / )\n(TIMESCALE $scale $unit)\n(DURATION $duration)"
foreach level $scope {
  puts $out "(INSTANCE $level"
}
puts $out "(NET"
puts $out [join $ports \n]
puts $out ")"
dict for {instance entries} $pins {
  puts $out "(INSTANCE [saif_name $instance]\n(NET"
  puts $out [join $entries \n]
  puts $out "))"
}
puts $out [string repeat ")" [expr {[llength $scope] + 1}]]
close $out

# read back, as an analysis of the netlist would
read_saif -scope [join $scope /] $saif
sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $report -> annotated] || ![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
  error "cannot read the annotation report:\n$report"
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts "$saif: [dict size $pins] instances and [llength $ports] ports, $missing nets not in the dump"
set nanoseconds [expr {$duration * $scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6} $unit]}]
puts [format "activity read back on %d of %d pins (%.3f %%), over %.0f ns" \
  $annotated [expr {$annotated + $unannotated}] $coverage $nanoseconds]
if {$coverage < 95.0} {
  puts "FAIL the activity covers less than 95 % of the pins"
  exit 1
}

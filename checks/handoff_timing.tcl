set platform $::env(PLATFORM_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set out $::env(TIMING_OUT)

proc fail {message} {
  puts "handoff timing $::mode $::corner: FAIL, $message"
  exit 1
}

# inputs
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_{211120,220122,220123}.lib*]]
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] of the kit's 15 Liberty files at $process"
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

# the kit's clock gates carry a condition on the falling clock arc, under
# which the timer passes no clock edge once SE is held at 1 in shift; a copy
# without it is read, as sign-off does
# the macros have typical views only, which serve every corner
file mkdir [file dirname $out]
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set library [file rootname $out]_[file tail $library]
    set channel [open $library w]
    puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $channel
    read_liberty $library
    file delete $library
  } else {
    read_liberty $library
  }
}
read_verilog $netlist
link_design pacer
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
# a driver whose output is left open (spare cells, tie cells of the SRAMs,
# unused half-adder outputs) has no wire to annotate, so only drivers with
# a load count as unannotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "cannot read the report of the parasitic annotation"
}
set open 0
set bare {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare $name
    continue
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] in {input inout}} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads > 0} {
    lappend bare $name
  } else {
    incr open
  }
}
puts "parasitics: $listed drivers unannotated, $open of them without a load, $partial partially annotated"
if {[llength $bare] > 0 || $partial > 0} {
  fail "[llength $bare] loaded drivers without parasitics (first [lindex $bare 0]) and $partial partially annotated"
}

# constraints
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {[llength $clocks] == 0} {
  fail "no clock is defined"
}
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
  puts [join [lrange [split $unchecked \n] 0 20] \n]
  fail "the constraints leave the design partly unconstrained (clocks: [join $clocks {, }])"
}

# slack
set row [list $mode $corner]
foreach {side word} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0 || abs($slack) > 1e9} {
    fail "no $word path"
  }
  set end [get_full_name [get_property [lindex $paths 0] endpoint]]
  lappend row [format %.1f $slack] $end
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
    > [file rootname $out]_$word.rpt
}
set channel [open $out w]
puts $channel [join $row \t]
close $channel
puts "handoff timing $mode $corner: [join $row { }]"

# arrival and required times of the new cones, from the release's routed
# layout at the slow corner, as constraints for mapping them onto spares
source flow/common.tcl

set ::clock_tree_built 1
read_libraries {slow}
read_def $::env(ECO_RELEASE_DEF)
read_constraints
read_spef $::env(ECO_SPEF)
source $::env(ECO_PORTS)

# A virtual clock of the mapping: every input arrives at its time in the
# release, and every output is due when the pin that it feeds is due there.
# The margin pays for the wires to and between the spare cells.
set period 2000
set margin $eco_wire_margin
set sdc [open $::env(ECO_BUDGETS) w]
puts $sdc "create_clock -name budget -period $period"
foreach row $eco_inputs {
  lassign $row name kind cell pin
  if {$kind eq "port"} {
    set arrival [get_property [get_ports $cell] arrival_max_rise]
  } else {
    set arrival [get_property [get_pins $cell/$pin] arrival_max_rise]
    set fall [get_property [get_pins $cell/$pin] arrival_max_fall]
    if {$fall ne "" && $arrival ne "" && $fall > $arrival} {
      set arrival $fall
    }
  }
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    set arrival 0
  }
  puts $sdc [format "set_input_delay %.1f -clock budget \[get_ports %s\]" $arrival $name]

  # the release's driver, so that a late net with many new loads, such as
  # the merge select, enters its cone late and not under a buffer tree
  if {$kind eq "pin"} {
    set master [get_property [get_cells $cell] ref_name]
    puts $sdc "set_driving_cell -lib_cell $master -pin $pin \[get_ports $name\]"
  }
}
foreach row $eco_outputs {
  lassign $row name pins
  set due $period
  foreach end $pins {
    lassign $end cell pin
    set object [get_pins $cell/$pin]
    set slack [get_property $object slack_max]
    set arrival [get_property $object arrival_max_rise]
    set fall [get_property $object arrival_max_fall]
    if {$fall ne "" && $fall > $arrival} {
      set arrival $fall
    }
    set due [expr {min($due, $arrival + $slack - $margin)}]
    puts [format "eco_budgets: %s feeds %s/%s, arrival %.1f ps, slack %.1f ps" $name $cell $pin $arrival $slack]
  }
  puts $sdc [format "set_output_delay %.1f -clock budget \[get_ports %s\]" [expr {$period - $due}] $name]
}
close $sdc

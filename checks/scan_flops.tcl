# taps on SE, SI and QN of every scan flop of a flat netlist, for the scan
# shift bench

lassign $argv netlist output
if {[catch {open $netlist} file]} {
  puts stderr "cannot read $netlist"
  exit 1
}
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

# the taps name each flop from the top module, so scopes below it would
# be missed
if {[regexp -all {\mmodule\M} $text] != 1 || [regexp {\m(generate|genvar)\M} $text]} {
  puts stderr "$netlist is not one flat module"
  exit 1
}

# spare flops are on the chains like every other flop
set flops {}
foreach {line cell name} [regexp -all -inline -line {^\s*(SDF\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} $cell]} {
    puts stderr "$netlist: $name is a $cell, which the check does not know"
    exit 1
  }
  lappend flops $name
}
if {[llength $flops] == 0} {
  puts stderr "$netlist has no scan flops"
  exit 1
}

set file [open $output w]
puts $file "module scan_flops;\n"
puts $file "  localparam int FLOPS = [llength $flops];\n"
puts $file "  wire \[FLOPS-1:0\] se;"
puts $file "  wire \[FLOPS-1:0\] si;"
puts $file "  wire \[FLOPS-1:0\] qn;"
puts $file "  string names \[FLOPS\];\n"

# an escaped name ends at white space
set index 0
foreach name $flops {
  set flop "scan_shift_tb.dut.$name[expr {[string index $name 0] eq "\\" ? " " : ""}]"
  puts $file "  assign se\[$index\] = $flop.SE;"
  puts $file "  assign si\[$index\] = $flop.SI;"
  puts $file "  assign qn\[$index\] = $flop.QN;"
  incr index
}

puts $file "\n  initial begin"
set index 0
foreach name $flops {
  set plain [string map {\\ \\\\ \" \\\"} [string trimleft $name \\]]
  puts $file "    names\[$index\] = \"$plain\";"
  incr index
}
puts $file "  end\n"

puts $file "  scan_flop_check #(.FLOPS(FLOPS)) check (.se(se), .si(si), .qn(qn));\n"
puts $file "endmodule"
close $file
puts "[llength $flops] scan flops listed in $output"

# Deliberate test bug: a partition scan link tied low

set chains build/sfe_part/scan_chains.tsv
set netlist build/sfe_part/eco.v
set chain 3

# Pick the middle scan flop of the chain
set flops {}
set handle [open $chains]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] number position instance kind
  if {$number == $chain && $kind eq "scan"} {
    lappend flops [string map {\\ ""} $instance]
  }
}
close $handle
if {[llength $flops] == 0} {
  puts "fault: no scan flop of chain $chain in $chains"
  exit 1
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]

# Find its instance in the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first " \\$flop " $text]
set end [string first ";" $text $start]
set pin [string first ".SI(" $text $start]
if {$start < 0 || $pin < 0 || $pin > $end} {
  puts "fault: no scan input of $flop in $netlist"
  exit 1
}

# Tie its scan input low
set close [string first ")" $text $pin]
puts "fault: [string range $text $pin $close] of $flop becomes .SI(1'b0) in $netlist"
set handle [open $netlist w]
puts -nonewline $handle "[string range $text 0 [expr {$pin - 1}]].SI(1'b0)[string range $text [expr {$close + 1}] end]"
close $handle

# Deliberate test bug: the top's fetch_valid buffer left open

set netlist build/sfe_top/eco.v
set port fetch_valid

# Find the cell that drives the port
set handle [open $netlist]
set text [read $handle]
close $handle
set output [string first ".Y($port));" $text]
if {$output < 0} {
  puts "fault: no cell drives $port in $netlist"
  exit 1
}
set start [expr {[string last ";" $text $output] + 1}]
set cell [string trim [string range $text $start [expr {$output + [string length ".Y($port));"] - 1}]]]
if {![regexp {^(\S+)\s+(\S+)\s+\(\.A\(([^)]+)\),\s*\.Y\(} $cell -> master instance net]} {
  puts "fault: the driver of $port is not a one-input cell: $cell"
  exit 1
}

# Disconnect its input
set pin [string first ".A($net)" $text $start]
puts "fault: $master $instance drives $port, its input $net is left unconnected in $netlist"
set handle [open $netlist w]
puts -nonewline $handle "[string range $text 0 [expr {$pin - 1}]].A()[string range $text [expr {$pin + [string length ".A($net)"]}] end]"
close $handle

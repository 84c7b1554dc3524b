# Deliberate test bug: a chain of delay cells into one partition pin

set netlist build/sfe_top/eco.v
set instance u_part0
set pin page_first
set master HB4xp67_ASAP7_75t_R
set cells 16

# Find the net into the pin
set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first " $instance (" $text]
set end [string first ";" $text $start]
set connection [string first ".$pin\(" $text $start]
if {$start < 0 || $connection < 0 || $connection > $end} {
  puts "fault: no pin $instance/$pin in $netlist"
  exit 1
}
set close [string first ")" $text $connection]
set net [string range $text [expr {$connection + [string length ".$pin\("]}] [expr {$close - 1}]]

# Declare the chain's nets after the module header
set header [string first ");" $text [string first "module sfe_top" $text]]
set wires ""
set chain ""
set previous $net
for {set index 1} {$index <= $cells} {incr index} {
  append wires " wire fault_delay_$index;\n"
  append chain " $master fault_delay_cell_$index (.A($previous),\n    .Y(fault_delay_$index));\n"
  set previous fault_delay_$index
}

# Put the chain between the net and the pin
set last [string last "endmodule" $text]
set text "[string range $text 0 [expr {$last - 1}]]$chain[string range $text $last end]"
set text "[string range $text 0 [expr {$connection - 1}]].$pin\($previous)[string range $text [expr {$close + 1}] end]"
set text "[string range $text 0 [expr {$header + 1}]]\n$wires[string range $text [expr {$header + 2}] end]"
puts "fault: $cells cells of $master between net $net and $instance/$pin in $netlist"
set handle [open $netlist w]
puts -nonewline $handle $text
close $handle

# Deliberate test bug: a summary memory's BIST fail flag stuck at 0

set netlist build/sfe_top/eco.v
set flag {u_zone.g_memory[1].u_sram.u_collar.bist_fail$}

# Find the flag's register
set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first " \\$flag" $text]
set end [string first ";" $text $start]
set pin [string first ".D(" $text $start]
if {$start < 0 || $pin < 0 || $pin > $end} {
  puts "fault: no register $flag* in $netlist"
  exit 1
}

# Tie its data input low
set close [string first ")" $text $pin]
set name [lindex [string range $text $start $end] 0]
puts "fault: [string range $text $pin $close] of $name becomes .D(1'b0) in $netlist"
set handle [open $netlist w]
puts -nonewline $handle "[string range $text 0 [expr {$pin - 1}]].D(1'b0)[string range $text [expr {$close + 1}] end]"
close $handle

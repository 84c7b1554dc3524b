# Deliberate test bug: one bit of a match count inverted

# Arguments: SIGNAL (count_word, page_count or rate_count), BIT, and the file
# to change, by default rtl/top/sfe_align.sv. BIT "none" makes an edit that
# inverts nothing, for a trial of the check that must catch the others.
lassign $argv signal bit file
if {$file eq ""} {
  set file rtl/top/sfe_align.sv
}

# statement that loads each register, and the register's width
array set statements {
  count_word {count_word <= 7'(tally_bytes[0])}
  page_count {page_count[count_part] <= running;}
  rate_count {rate_count <= running;}
}
array set widths {count_word 7 page_count 10 rate_count 10}
if {![info exists statements($signal)]} {
  puts "fault: unknown signal '$signal', expected count_word, page_count or rate_count"
  exit 1
}
if {$bit eq "none"} {
  set mask 0
} elseif {[string is integer -strict $bit] && $bit >= 0 && $bit < $widths($signal)} {
  set mask [expr {1 << $bit}]
} else {
  puts "fault: bit '$bit' is outside $signal\[[expr {$widths($signal) - 1}]:0\]"
  exit 1
}

# Find the statement, exactly once
set handle [open $file]
set text [read $handle]
close $handle
set start [string first $statements($signal) $text]
if {$start < 0 || [string first $statements($signal) $text [expr {$start + 1}]] >= 0} {
  puts "fault: '$statements($signal)' does not stand exactly once in $file"
  exit 1
}

# XOR the mask into its right-hand side
set value [expr {[string first "<=" $text $start] + 2}]
set end [string first ";" $text $start]
set old [string trim [string range $text $value [expr {$end - 1}]]]
set new "$widths($signal)'d$mask ^ ($old)"
puts "fault: $signal bit $bit, '[regsub -all {\s+} $old " "]' becomes '[regsub -all {\s+} $new " "]' in $file"
set handle [open $file w]
puts -nonewline $handle "[string range $text 0 [expr {$value - 1}]] $new[string range $text $end end]"
close $handle

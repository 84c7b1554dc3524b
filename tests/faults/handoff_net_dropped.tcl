# Deliberate test bug: a net missing from the hand-off's parasitics

set spef build/handoff/sfe_part/sfe_part_slow.spef

# Copy the parasitics without the first net between two cells
set in [open $spef]
set out [open $spef.fault w]
set section {}
set names {}
set dropped ""
while {[gets $in line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> number name]} {
    dict set names $number $name
  }
  if {[string match {\*D_NET *} $line]} {
    set section [list $line]
    continue
  }
  if {[llength $section] == 0} {
    puts $out $line
    continue
  }
  lappend section $line
  if {$line ne "*END"} {
    continue
  }
  if {$dropped eq "" && [lsearch -regexp $section {^\*I \S+ O}] >= 0 && [lsearch -regexp $section {^\*I \S+ I}] >= 0
      && [lsearch -glob $section {\*P *}] < 0} {
    set dropped [lindex $section 0 1]
  } else {
    puts $out [join $section \n]
  }
  set section {}
}
close $in
close $out
if {$dropped eq ""} {
  file delete $spef.fault
  puts "fault: no net between two cells in $spef"
  exit 1
}
file rename -force $spef.fault $spef
puts "fault: net [dict get $names $dropped] ($dropped) left out of $spef"

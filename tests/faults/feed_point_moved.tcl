# Deliberate test bug: one bump feed point moved in the top's grid

set table build/sfe_top/power_sources.tsv
set shift_um 0.455

# Move the first feed point east
set handle [open $table]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set header [split [lindex $lines 0] \t]
set column [lsearch -exact $header x_um]
if {$column < 0 || [llength $lines] < 2} {
  puts "fault: $table has no feed point with an x_um column"
  exit 1
}
set row [split [lindex $lines 1] \t]
set x [lindex $row $column]
set row [lreplace $row $column $column [format %.3f [expr {$x + $shift_um}]]]
set lines [lreplace $lines 1 1 [join $row \t]]
puts "fault: feed point [lrange $row 0 1] at x $x um moved by $shift_um um in $table"
set handle [open $table w]
puts $handle [join $lines \n]
close $handle

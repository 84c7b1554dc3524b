# Deliberate test bug: the partition's west page buffer turned

set def build/sfe_part/eco.def
set master fakeram7_64x256
set flip {N FN FN N S FS FS S}

# Find the page buffers and their places
set handle [open $def]
set lines [split [read $handle] \n]
close $handle
set buffers {}
set index 0
foreach line $lines {
  if {[regexp "^\\s*- (\\S+) $master \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\S+) ;" $line -> name x y orient]} {
    lappend buffers [list $index $name $x $orient]
  }
  incr index
}
if {[llength $buffers] != 2} {
  puts "fault: [llength $buffers] page buffers in $def, expected 2"
  exit 1
}

# Mirror the west one about its vertical axis
lassign [lindex [lsort -integer -index 2 $buffers] 0] index name x orient
if {![dict exists $flip $orient]} {
  puts "fault: $name stands $orient, which has no mirror here"
  exit 1
}
set turned [dict get $flip $orient]
set line [lindex $lines $index]
set lines [lreplace $lines $index $index [regsub " $orient ;" $line " $turned ;"]]
puts "fault: west page buffer $name turned from $orient to $turned in $def"
set handle [open $def w]
puts -nonewline $handle [join $lines \n]
close $handle

# Clock pin slew of a level

# Reads one layout database in one mode at one corner and holds the slew at
# every pin of the clock network (ports, buffers, gates and clock pins) to
# the limit that the constraints set with set_max_transition -clock_path.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting CHECK_LEVEL]
set database [setting CHECK_DB]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set label "$level $mode $corner"

# Read the corner's libraries, the database and the constraints in this mode
if {[catch {
  source [file join flow $level setup.tcl]
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    regsub {_slow\.lib$} $lib "_$corner.lib" lib
    if {![file exists $lib]} {
      error "no timing view $lib"
    }
    read_liberty $lib
  }
  read_db $database
  set ::env(SFE_MODE) $mode
  if {[setting CHECK_CLOCK_TREE]} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  set_kit_rc
} message]} {
  puts "FAIL  setup: $label could not be read: $message"
  exit 1
}

# Read the extracted parasitics, or estimate them from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Find the clock path limits as the timer holds them
set written [file join [setting CHECK_FOLDER] $level-$mode-$corner.sdc]
write_sdc $written
set limits {}
set file [open $written]
while {[gets $file line] >= 0} {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {set_max_transition\s+.*?([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    close $file
    puts "FAIL  setup: clock slew limit not understood: $line"
    exit 1
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $file

# Measure every pin of the clock network
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
foreach port [get_ports *] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend pins [sta::get_port_pin $port]
  }
}
if {[llength $pins] == 0} {
  puts "FAIL  clock pin slew $label: no clock pin found"
  exit 1
}
set worst 0.0
set worst_pin ""
set over 0
set judged 0
set worst_over ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
      set limit [dict get $limits $name]
    }
  }
  if {$limit eq ""} {
    continue
  }
  incr judged
  if {$slew > $limit} {
    incr over
    if {[llength $worst_over] < 5} {
      lappend worst_over [format "%s %.1f ps over %.1f" [get_full_name $pin] $slew $limit]
    }
  }
}

# Judge the pins that a limit covers
set figure [format "%d pins, worst %.1f ps at %s" [llength $pins] $worst $worst_pin]
if {[dict size $limits] == 0} {
  puts [format "%-4s  %-34s %s, no set_max_transition -clock_path in this mode" "N/A" "clock pin slew $label" $figure]
  set verdict 0
} else {
  set verdict [expr {$over > 0 || $judged == 0}]
  puts [format "%-4s  %-34s %s, %d of %d over %s ps" [expr {$verdict ? "FAIL" : "PASS"}] "clock pin slew $label" \
    $figure $over $judged [join [lmap value [dict values $limits] {format %.1f $value}] /]]
  foreach line $worst_over {
    puts "      over: $line"
  }
}
if {![setting CHECK_CLOCK_TREE]} {
  puts "      note: $database has no clock tree yet, so these are the slews of unbuffered clock nets"
}
puts "      note: $wires"
exit $verdict

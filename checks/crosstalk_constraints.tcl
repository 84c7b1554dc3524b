# Constraints of one level as sign-off reads them

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design [setting CROSSTALK_DESIGN]
set mode [setting CROSSTALK_MODE]
set out [setting CROSSTALK_OUT]

# Read the kit, the level's layout and its parasitics
if {[catch {
  source [file join [file dirname [info script]] .. flow common platform.tcl]
  read_kit_lefs [setting CROSSTALK_LEFS]
  foreach lib [setting CROSSTALK_LIBS] {
    read_liberty $lib
  }
  read_def [setting CROSSTALK_DEF]
  read_spef [setting CROSSTALK_SPEF]
} message]} {
  puts "FAIL  setup: $design could not be read: $message"
  exit 1
}

# Read the mode's constraints with the clock tree built
# The mode's own variables come from the environment. The port budgets
# count from the register nearest the mean clock arrival. This timer is the
# one that sign-off runs, and it picks the register that sign-off picks,
# where the router's timer picked another on release 1.5's partition.
set ::clock_tree_built 1
if {[catch {
  foreach file [setting CROSSTALK_SDC] {
    read_sdc $file
  }
} message]} {
  puts "FAIL  setup: the constraints could not be read: $message"
  exit 1
}
puts [format "constraints: %s %s, worst setup %.3f ps, hold %.3f ps" $design $mode \
  [worst_slack -max] [worst_slack -min]]
write_sdc -no_timestamp -digits 6 $out.written

# Give each output its reference register's latency as a number
# Sign-off's timer counts an output's reference register at its late
# latency for setup and at its early one for hold, with no reconvergence
# credit. The router's timer counts the capture side of the register
# instead, which took up to 39 ps off an output's slack on release 1.5.
set reference_latency {}
set written [open $out.written]
set resolved [open $out w]
while {[gets $written line] >= 0} {
  if {![string match "set_output_delay *-reference_pin *" $line]} {
    puts $resolved $line
    continue
  }
  if {![regexp {^set_output_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
    $line -> delay clock options pin ports]} {
    puts "FAIL  constraints: unparsed line: $line"
    exit 1
  }
  if {[regexp -- {-clock_fall|-rise|-fall} $options]} {
    puts "FAIL  constraints: no rule for an edge option: $line"
    exit 1
  }
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  regsub -all -- {-min |-max } $options {} options
  foreach side $sides {
    set property [dict get {-max arrival_max_rise -min arrival_min_rise} $side]
    set latency [get_property [get_pins $pin] $property]
    if {![string is double -strict $latency]} {
      puts "FAIL  constraints: no $side clock arrival at $pin"
      exit 1
    }
    dict set reference_latency $pin $side $latency
    puts $resolved [format "set_output_delay %.6f %s %s%s %s" [expr {$delay - $latency}] $clock $side \
      [expr {$options eq "" ? "" : " [string trim $options]"}] $ports]
  }
}
close $written
close $resolved
dict for {pin sides} $reference_latency {
  puts [format "constraints: outputs count from %s at %.3f ps (setup) and %.3f ps (hold)" $pin \
    [dict get $sides -max] [dict get $sides -min]]
}
puts "constraints: wrote $out"

# Compare stage of the zone in a synthesized top netlist

# Gives the worst arrival at the zone's can-match registers, the end of its
# one-cycle compare stage, at SS with an ideal clock and no wires: only the
# cells that synthesis chose. NETLIST names the netlist, so that two
# revisions' netlists from the same synthesis script can be set side by
# side. The partition is read as its slow timing model.
foreach name {NETLIST SLOW_LIBS MACRO_LIBS PART_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {[catch {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PART_LIB)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design sfe_top
} message]} {
  puts "FAIL  reading the netlist: $message"
  exit 1
}
create_clock -name clk -period 833.333 [get_ports clk]

set ends [get_pins -hierarchical -quiet {u_zone.can_match*/D}]
if {![llength $ends]} {
  set ends [get_pins -quiet {u_zone.can_match*/D}]
}
if {[llength $ends] != 4} {
  puts "FAIL  [llength $ends] can-match register inputs found, expected 4"
  exit 1
}
set paths [find_timing_paths -path_delay max -to $ends -sort_by_slack -group_path_count 4 -endpoint_path_count 1]
if {[llength $paths] != 4} {
  puts "FAIL  [llength $paths] paths to the can-match registers, expected 4"
  exit 1
}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "compare stage: arrival %.1f ps from %s to %s" [get_property $path arrival] $start $end]
}
set worst [lindex $paths 0]
report_checks -path_delay max -to [get_property $worst endpoint] -format full -digits 1 -fields {fanout cap slew}
puts [format "compare stage worst arrival %.1f ps" [get_property $worst arrival]]

# Checks on a placed level

# Run from the project's root with the router, after global placement:
# CHECK_DB (the placed database), CHECK_SDC, CHECK_MACRO_LIBS (the Liberty
# of every macro and block) and CHECK_ASYNC_INPUTS (the inputs that the
# constraints bound without an input delay).
source [file join [file dirname [info script]] .. flow common platform.tcl]

set failures 0
proc fail {text} {
  puts "placed check: FAIL $text"
  incr ::failures
}

read_kit_liberty slow [flow_env CHECK_MACRO_LIBS]
read_db [flow_env CHECK_DB]
set block [ord::get_db_block]
puts "placed check: [$block getName] from [flow_env CHECK_DB]"

# Refuse queries that match nothing
# Each pattern of a plain query is looked up alone, so that one name that
# matches nothing fails even where others in its list match.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    if {[lsearch -glob $args -*] >= 0} {
      set found [::real_@COMMAND@ {*}$args]
      if {![llength $found]} {
        error "@COMMAND@ $args matches nothing"
      }
      return $found
    }
    set found {}
    foreach pattern [concat {*}$args] {
      set objects [::real_@COMMAND@ $pattern]
      if {![llength $objects]} {
        error "@COMMAND@ $pattern matches nothing"
      }
      lappend found {*}$objects
    }
    return $found
  }]
}

# Read the constraints
if {[catch {read_sdc [flow_env CHECK_SDC]} message]} {
  fail "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::real_$command ::$command
}

# Check the timing setup
with_output_to_variable setup_text {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  fail "timing setup:\n$setup_text"
} else {
  puts "placed check: timing setup clean"
}

# Find inputs without an input delay
# Only the asynchronous inputs may go without one.
set async_inputs [split [flow_env CHECK_ASYNC_INPUTS none]]
with_output_to_variable input_text {
  check_setup -verbose -no_input_delay
}
foreach line [split $input_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name ni $async_inputs} {
    fail "input $name has no input delay"
  }
}

# Find unconstrained endpoints
# An end that only an asynchronous input reaches, such as the first stage of
# the reset synchronizer, has no clocked arrival, so check_setup lists it
# even where set_max_delay bounds it. Such an end passes only where every
# path to it starts at an asynchronous input and ends at that bound.
with_output_to_variable end_text {
  check_setup -verbose -unconstrained_endpoints
}
set listed 0
set ends_read 0
foreach line [split $end_text "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $name -> count]} {
    incr listed $count
    continue
  }
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set object [get_pins -quiet $pattern]
  if {![llength $object]} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] != 1} {
    fail "unconstrained endpoints: can't read '$name'"
    continue
  }
  incr ends_read
  set most 1000
  set paths [find_timing_paths -to $object -path_delay max -unconstrained -group_path_count $most -endpoint_path_count $most]
  set faults {}
  set starts {}
  if {![llength $paths]} {
    lappend faults "no path reaches it"
  } elseif {[llength $paths] >= $most} {
    lappend faults "$most paths or more reach it"
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $async_inputs} {
      lappend faults "a path starts at $start"
    } elseif {![$path is_path_delay]} {
      lappend faults "the path from $start has no set_max_delay"
    } elseif {$start ni $starts} {
      lappend starts $start
    }
  }
  if {[llength $faults]} {
    fail "unconstrained endpoint $name: [join [lsort -unique $faults] {, }]"
  } else {
    puts "placed check: $name has no clock, bounded by set_max_delay from [join $starts {, }]"
  }
}
if {$ends_read != $listed} {
  fail "unconstrained endpoints: check_setup counts $listed, $ends_read were read"
}

# Check every macro
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "placed check: [llength $macros] macros checked"

# Check every supply pin
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "placed check: $supply_pins supply pins checked"

if {$failures} {
  puts "placed check: $failures failures"
  exit 1
}
puts "placed check: PASS"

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

# Find unconstrained endpoints
# Only the asynchronous inputs may go without an input delay.
with_output_to_variable setup_text {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
  fail "timing setup:\n$setup_text"
} else {
  puts "placed check: timing setup clean"
}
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

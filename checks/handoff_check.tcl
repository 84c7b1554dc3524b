# Hand-off timing session

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting CHECK_LEVEL]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set handoff [setting CHECK_HANDOFF]
set views [file join $handoff $level]
set label "$level $mode $corner"
set failures 0

# Print one item
proc item {name text pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

# Quiet the kit's warning on timing groups of output ports
suppress_msg 1212

# Read the kit, the memories and the level's netlist
# The top also reads the partition's timing model from the hand-off, as
# the chip will.
if {[catch {
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  if {$level eq "sfe_top"} {
    read_liberty [file join $handoff sfe_part sfe_part_$corner.lib]
  }
  read_verilog [file join $views $level.v]
  link_design $level
} message]} {
  item "link $label" "the netlist did not link: $message" 0
  exit 1
}

# Check that every cell but taps and fillers has a timing model
set missing {}
set cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[get_lib_cells -quiet */$master] eq ""} {
    dict incr missing $master
  }
}
item "link $label" "$cells cells, [dict size $missing] masters without a timing model [dict keys $missing]" \
  [expr {[dict size $missing] == 0}]

# Read the parasitics and find every loaded net that they leave out
# A driver whose net has no load, such as an unused adder carry, has no
# wire, and so no parasitics, and is only counted.
puts "check: reading parasitics"
if {[catch {read_spef [file join $views ${level}_$corner.spef]} message]} {
  item "parasitics $label" "the parasitics could not be read: $message" 0
  exit 1
}
puts "check: parasitics read"
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }

  # Count a driver that can't be found as loaded, so that it fails
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin && [get_property $other direction] in {input inout}} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
regexp {Found (\d+) unannotated} $text -> unannotated
regexp {Found (\d+) partially} $text -> partial
if {![info exists unannotated] || ![info exists partial]} {
  item "parasitics $label" "the annotation report could not be read" 0
  exit 1
}
item "parasitics $label" \
  "[llength $loaded] loaded nets unannotated or partly annotated [lrange $loaded 0 4], $unloaded drivers without a load" \
  [expr {[llength $loaded] == 0}]

# Read the mode's constraints, and nothing else
puts "check: reading constraints"
if {[catch {read_sdc [file join $views ${level}_${mode}_$corner.sdc]} message]} {
  item "constraints $label" "the constraints could not be read: $message" 0
  exit 1
}
puts "check: constraints read"

# Report the worst setup and hold slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    item "$check $label" "no path was timed" 0
    continue
  }
  set worst_ps [expr {[sta::time_ui_sta $worst] * 1e12}]
  puts [format "slack %s %s %s %s %.3f" $level $mode $corner $check $worst_ps]
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

puts "check: $label, $failures failed"
exit [expr {$failures > 0}]

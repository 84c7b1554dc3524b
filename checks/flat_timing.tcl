# Flat timing across the hierarchy

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label "$mode $corner"
set failures 0

# Print one item
proc item {name figure pass} {
  global failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s  %-22s %s" $verdict $name $figure]
}

# Read the kit, both netlists and the parasitics of every level
if {[catch {
  source [file join [file dirname [info script]] .. flow common platform.tcl]
  set memories {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}
  read_kit_lefs [lmap macro $memories {file join $lef_dir $macro.lef}]
  foreach lib [concat [setting FLAT_LIBS] [lmap macro $memories {file join $lib_dir $macro.lib}]] {
    read_liberty $lib
  }
  read_verilog [setting FLAT_PART_NETLIST]
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design -hier sfe_top
} message]} {
  puts "FAIL  setup: the design could not be read: $message"
  exit 1
}

# Every cell but taps and fillers needs a timing model
set block [ord::get_db_block]
set missing {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {![dict exists $missing $master] && [get_lib_cells -quiet */$master] eq ""} {
    dict set missing $master 1
  }
}
if {[dict size $missing] > 0} {
  puts "FAIL  setup: no timing model for [join [dict keys $missing] {, }]"
  exit 1
}
set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  set found [get_cells -quiet $part]
  if {[llength $found] != 1 || ![string match sfe_part* [get_property $found ref_name]]} {
    puts "FAIL  setup: the top netlist has no partition $part"
    exit 1
  }
}
puts "flat: $label, $cells cells with the partitions [join $parts {, }]"

# Read the parasitics, the partition's once for each copy
if {[catch {
  read_spef [setting FLAT_TOP_SPEF]
  foreach part $parts {
    read_spef -path $part [setting FLAT_PART_SPEF]
  }
} message]} {
  puts "FAIL  setup: the parasitics could not be read: $message"
  exit 1
}

# Read the top's constraints in this mode
set ::env(SFE_MODE) $mode
if {[setting FLAT_CLOCK_TREE]} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc [setting FLAT_SDC]} message]} {
  puts "FAIL  setup: the constraints could not be read: $message"
  exit 1
}
report_parasitic_annotation

# Judge setup and hold over both levels, or the checks that FLAT_CHECKS
# names
set checks {setup max hold min}
if {[info exists ::env(FLAT_CHECKS)] && $::env(FLAT_CHECKS) ne ""} {
  set checks [concat {*}[lmap check $::env(FLAT_CHECKS) {list $check [dict get {setup max hold min} $check]}]]
}
foreach {check side} $checks {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {$worst > 1e20} {
    item "$check $label" "no path was timed" 0
    continue
  }
  item "$check $label" [format "WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $worst $total $count] \
    [expr {$worst >= 0.0}]
  if {$worst < 0.0} {
    report_checks -path_delay $side -slack_max 0 -sort_by_slack -group_path_count 10 -format end
    report_checks -path_delay $side -slack_max 0 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded
  }
}

# List the worst setup endpoints when asked
if {[info exists ::env(FLAT_WORST)] && $::env(FLAT_WORST) > 0} {
  report_checks -path_delay max -group_path_count $::env(FLAT_WORST) -endpoint_path_count 1 \
    -sort_by_slack -format end > [setting FLAT_WORST_REPORT]
  puts "flat: worst $::env(FLAT_WORST) setup endpoints in $::env(FLAT_WORST_REPORT)"
}

puts "flat: $label, $failures failed"
exit [expr {$failures > 0}]

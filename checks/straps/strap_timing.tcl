# Partition timing under the top's straps

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the partition with the given parasitics
if {[catch {
  source [file join [file dirname [info script]] .. .. flow common platform.tcl]
  foreach lib [setting STRAPS_LIBS] {
    read_liberty $lib
  }
  read_kit_lefs [list [file join $lef_dir fakeram7_64x256.lef]]
  read_def [setting STRAPS_PART_DEF]
  read_spef [setting STRAPS_SPEF]
  set ::env(SFE_MODE) [setting STRAPS_MODE]
  set ::clock_tree_built 1
  read_sdc [setting STRAPS_SDC]
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}

# Print the worst slack of each check
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    puts "FAIL  timing: no $check path was timed"
    exit 1
  }
  puts [format "straps: %s %s %s worst %.2f ps, total %.1f ps, %d failing ends" [setting STRAPS_LABEL] \
    $::env(STRAPS_MODE) $check $worst [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

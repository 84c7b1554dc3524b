# Worst paths of a level

# Lists the worst setup endpoints of a saved stage at the slow corner in one
# sign-off mode. Wires are estimated from placement up to the clock stage
# and extracted from the routed stages, whose clocks are propagated.
# The router runs it with CHECK_LEVEL, CHECK_STAGE and CHECK_REPORT set.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {sfe_part sfe_top}} {
  puts "FAIL  setup: CHECK_LEVEL must be sfe_part or sfe_top, not '$level'"
  exit 1
}
if {[catch {
  source [file join flow $level setup.tcl]
  set stage [flow_env CHECK_STAGE]
  set count [flow_env CHECK_COUNT 50]
  set report [flow_env CHECK_REPORT]
  set ::env(SFE_MODE) [flow_env SFE_MODE func]
  if {![file exists [file join $results_dir $stage.odb]]} {
    error "no database [file join $results_dir $stage.odb]"
  }
  load_stage $stage $macro_libs
  if {$stage ne "place"} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
  }
  if {$stage in {route final eco}} {
    layout_extraction_rules [file join $platform_dir rcx_patterns.rules]
    layout_extract_for_timing
  } else {
    estimate_parasitics -placement
  }
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}

# Endpoints, worst first, then each path in full
report_worst_slack -max
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -format end > $report.end
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout cap slew} > $report.full
puts "worst paths: $level $stage $::env(SFE_MODE), $count endpoints in $report.end and $report.full"

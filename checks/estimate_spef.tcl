# Parasitics of a placed level

# Estimates the wires of a saved stage from its placement, for the flat
# timing run where no extracted parasitics exist yet.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {sfe_part sfe_top}} {
  puts "FAIL  setup: CHECK_LEVEL must be sfe_part or sfe_top, not '$level'"
  exit 1
}
if {[catch {
  source [file join flow $level setup.tcl]
  set stage [flow_env CHECK_STAGE]
  set spef [flow_env CHECK_SPEF]
  if {![file exists [file join $results_dir $stage.odb]]} {
    error "no database [file join $results_dir $stage.odb]"
  }
  load_stage $stage $macro_libs
  estimate_parasitics -placement -spef_file $spef
} message]} {
  puts "FAIL  setup: no parasitics for $level: $message"
  exit 1
}
puts "parasitics: $level $stage estimated from placement into $spef"

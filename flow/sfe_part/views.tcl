# Partition views for the top

source [file join [file dirname [info script]] setup.tcl]

# Read the stage without the input drivers
# A driving cell on the clock port would count into every arc of the model,
# so the views are written from the constraints without drivers.
set ::env(SFE_NO_DRIVERS) 1
set corner [flow_env CORNER slow]
set stage [flow_env VIEW_STAGE final]
set routed [expr {$stage in {route final eco}}]
if {$stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
load_stage $stage $macro_libs $corner

# Time the views without coupling, as sign-off times the level
layout_coupling_off

# Extract the routed wires, or estimate them before routing
if {$routed} {
  layout_extraction_rules [file join $platform_dir rcx_patterns.rules]
  set spef [file join $results_dir ${design}_$corner.spef]
  extract_parasitics
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Write the abstract and the constraints once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results_dir $design.lef]
  write_sdc [file join $results_dir $design.sdc]
}

# Write this corner's timing model
write_timing_model -library_name ${design}_$corner [file join $results_dir ${design}_$corner.lib]

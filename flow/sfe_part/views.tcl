# Partition views for the top

source [file join [file dirname [info script]] setup.tcl]

# Read the stage without the input drivers
# A driving cell on the clock port would count into every arc of the model,
# so the views are written from the constraints without drivers.
set ::env(SFE_NO_DRIVERS) 1
set corner [flow_env CORNER slow]
set stage [flow_env VIEW_STAGE place]
load_stage $stage $macro_libs $corner
if {$stage ne "floorplan" && $stage ne "pdn" && $stage ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results_dir $design.lef]
}

# Write this corner's timing model
write_timing_model -library_name ${design}_$corner [file join $results_dir ${design}_$corner.lib]

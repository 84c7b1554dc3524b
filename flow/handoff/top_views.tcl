# Top views for the hand-off

# Writes the timing model of HANDOFF_CORNER from the signed database and
# the sign-off's parasitics of that corner, and at the slow corner the
# abstract too.
source [file join [file dirname [info script]] .. sfe_top setup.tcl]

set database [flow_env HANDOFF_DB]
set corner [flow_env HANDOFF_CORNER]
set out_dir [flow_env HANDOFF_OUT]

# Read one corner, the signed database and its parasitics
# A timing model takes one corner alone, since with several loaded every
# view gets the slow clock-to-output.
read_kit_liberty $corner $macro_libs
read_db $database
read_spef [flow_env HANDOFF_SPEF]

# Read the constraints without input drivers
# A driver on the clock port would count into every arc of the model.
set ::clock_tree_built 1
set ::env(SFE_NO_DRIVERS) 1
unset -nocomplain ::env(SFE_MODE)
read_sdc $sdc_file
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Write the abstract once, and this corner's timing model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $design.lef]
  puts "handoff: wrote [file join $out_dir $design.lef]"
}
set lib [file join $out_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $lib
puts "handoff: wrote $lib"

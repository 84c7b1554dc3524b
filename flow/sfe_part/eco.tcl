# Partition ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Repair the last misses in every sign-off mode
# The partition keeps its hold margin for the top, whose flat timing reads
# hold inside a block 4 to 6 ps worse than the block alone.
set eco_modes {func shift capture mbist}
set eco_setup_margin 2
set eco_hold_margin 6
eco_stage $macro_libs $eco_modes [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_part]] \
  $eco_setup_margin $eco_hold_margin $limit_margin

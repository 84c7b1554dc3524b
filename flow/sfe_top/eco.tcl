# Top ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Repair the last misses in every sign-off mode
# The margins are those of the layout, less what detailed routing already
# spent: the ECO's wires are sign-off's. The frozen top starts from its
# finish stage, this release's top from the functional ECO's database.
set eco_modes {func shift capture mbist tap}
set eco_setup_margin 2
set eco_hold_margin 3
eco_stage $macro_libs $eco_modes [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]] \
  $eco_setup_margin $eco_hold_margin $limit_margin [flow_env ECO_SOURCE final]

# Top ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Repair the last misses in every sign-off mode
# The margins are those of the layout, less what detailed routing already
# spent: the ECO's wires are sign-off's. Hold keeps 6 ps, as in the
# partition, because the coupled hold on sign-off's extraction read 3.2 ps
# under the ECO's own at one scan end of the first release 1.6 layout.
set eco_modes {func shift capture mbist tap}
set eco_setup_margin 2
set eco_hold_margin 6

# Take out the hold cells that the extracted wires do not need
# Coupling made the hold repair on estimated wires pad the page inputs 15
# to 27 ps past their margin, and with every hold cell the top's cell area
# read 5,219.2 um2 at sign-off against its bound of 5,200. The guard is 8
# ps: with 4 ps, 927 cells went and the rerouted nets left coupled hold at
# -0.8 ps; with 8 ps, 557 go and hold keeps +5.7 ps.
set eco_hold_guard 8.0

# Repair on the rerouted wires once more where a scene still misses, since
# the first pass reroutes some 900 nets whose coupling it could only
# estimate. In a trial the second pass took the worst setup from -42.7 ps
# to -21.5 ps, and a third changed 20 nets for 0.1 ps.
set eco_passes 2
eco_stage $macro_libs $eco_modes [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]] \
  $eco_setup_margin $eco_hold_margin $limit_margin [flow_env ECO_SOURCE final]

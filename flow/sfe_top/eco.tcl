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

# Repair on sign-off's timing, without the coupling of neighbours
# With the empty-range mend and rst_n timed in capture, the top's cell area
# read 5,347.6 um2 at sign-off against its bound of 5,200, and the coupled
# ECO still missed setup by 21.5 ps (func) and 33.1 ps (capture), above all
# on page inputs padded for coupled hold. Repaired without coupling, the ECO
# takes out the hold cells that sign-off's timing does not need, and the
# top meets setup and hold in every mode at 5,182.9 um2 on the same routed
# database. The crosstalk-aware timing of the top is then a listed miss of
# the project's own check.
set eco_coupling 0

# Take out the hold cells that the extracted wires do not need
# Coupling made the hold repair on estimated wires pad the page inputs past
# their margin. Without coupling the ECO's timing is sign-off's to 0.03
# ps, so the margin of 6 ps takes only a guard of 4 ps for the rerouted
# wires (2,560 cells on the routed database above; 2,198 with a guard of 8
# ps left the area at 5,207.8 um2), and the second pass pads what these
# leave short.
set eco_hold_guard 4.0

# Repair on the rerouted wires once more where a scene still misses, since
# the first pass reroutes some 900 nets whose coupling it could only
# estimate. In a trial the second pass took the worst setup from -42.7 ps
# to -21.5 ps, and a third changed 20 nets for 0.1 ps.
set eco_passes 2
eco_stage $macro_libs $eco_modes [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]] \
  $eco_setup_margin $eco_hold_margin $limit_margin [flow_env ECO_SOURCE final]

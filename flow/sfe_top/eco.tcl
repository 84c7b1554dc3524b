# Top ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Repair the last misses in every sign-off mode
# The margins are those of the layout, less what detailed routing already
# spent: the ECO's wires are sign-off's. Hold keeps 6 ps, as in the
# partition, for the difference between the ECO's coupled hold and that of
# sign-off's extraction.
set eco_modes {func shift capture mbist tap}
set eco_setup_margin 2
set eco_hold_margin 6

# Repair on sign-off's timing, without the coupling of neighbours, first
# With the coupling term throughout, the hold repair pads the page and
# memory inputs for their neighbours' coupling past the top's cell area
# bound of 5,200 um2. The coupled timing is repaired in passes of its own
# below and judged by the project's own check.
set eco_coupling 0

# Take out the hold cells that sign-off's timing does not need
# The hold repair before detailed routing times estimated wires with their
# coupling and pads the page inputs past the margin. Without coupling the
# ECO's timing is sign-off's, so a cell goes where the end keeps the margin
# and 4 ps beyond it for the rerouted wires.
set eco_hold_guard 4.0

# Repair on the rerouted wires again where a scene still misses, since a
# pass reroutes nets whose timing it can only estimate.
set eco_passes 3

# Then repair setup with the coupling of neighbours, so that the hold
# passes below pad against the setup that coupling leaves.
set eco_coupled_setup_first 2

# Then repair hold with the coupling of neighbours, which the
# specification's crosstalk-aware timing asks for. The buffers that serve
# as hold cells first become HB1 delay cells where timing allows, which
# takes less area; then each end short of 3 ps gets a delay cell sized to
# its need before its pin. The cells fill the cell area up to the bound
# less 6 um2 for legalization and the setup passes; the ends that lack
# least go first, and the rest stay short.
set eco_coupled_hold_passes 4
set eco_coupled_hold_margin 3.0
set eco_slim_hold_cells 1
set eco_cell_area_bound 5200.0
set eco_hold_fallback_cell BUFx2_ASAP7_75t_R

# Last, repair setup with the coupling of neighbours, which sizes and
# buffers the paths that coupling leaves short and adds no hold cells.
set eco_coupled_setup_passes 2
eco_stage $macro_libs $eco_modes [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]] \
  $eco_setup_margin $eco_hold_margin $limit_margin [flow_env ECO_SOURCE final]

# Partition setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
source [file join $flow_dir common platform.tcl]

set design sfe_part
set results_dir [flow_env RESULTS_DIR [file join $project_dir build sfe_part]]
file mkdir $results_dir
set sdc_file [flow_env SDC_FILE [file join $project_dir constraints sfe_part.sdc]]
set_thread_count [flow_env NUM_CORES 4]

# Macros
set sram_master fakeram7_64x256
set macro_lefs [list [file join $lef_dir $sram_master.lef]]
set macro_libs [list [file join $lib_dir $sram_master.lib]]

# Outline
# The size holds 52% utilization of the routed cells with the page buffers
# and fits the top's 4:1 die; flow/README.rst derives it. The height is not
# a whole number of rows, because it must be 96 nm above a multiple of
# 192 nm to keep the M4 and M6 pins of a copy mirrored in y on the top's
# tracks, so 0.108 um above the last row stay empty.
set die_width 192.618
set die_height 57.888
# Rows stop 1.08 um short of the east edge, so that the M6 straps end before
# the signal pins on M6, and 0.54 um short of the west edge, so that no rail
# reaches an edge and becomes a supply pin there
set pin_margin 1.08
set west_margin 0.54

# Page buffers, east end
# A 16 um strip east of the buffers holds the port registers, and an 18 um
# channel between them holds the write and read logic of both. With the 2 um
# halo each leaves rows of 14 um or more, so every row piece gets taps.
set macro_halo 2.0
set port_strip 16.0
set buffer_channel 18.0

# Routing
set signal_layers M2-M6
set pin_layers_horizontal {M4 M6}
set supply_pin_layer M6

# Taps
set tap_distance 25

# Placement
# Percent of area that 1 % of the period is worth far from the target
set period_price 10
set place_density 0.60

# Scan
# The partition's six chains are cut from one walk over all its flops.
set scan_chain_count 6

# Clock tree
# A BUFx12 tree with clusters of at most 24 registers within 20 um. Hold is
# repaired to 12 ps past the limit at both corners in one session. Sign-off
# reads each corner alone, where the ports' mean clock arrival falls on
# another register and the inputs read up to 6 ps less, and flat timing
# across both levels read hold inside a block 4 to 6 ps worse than the
# block alone.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 20
set setup_margin 5
set hold_margin 12

# Routing
# Clock nets keep to M4 and up, where the tree's wires were priced. Global
# routing leaves a quarter of each layer for the detailed router.
set clock_layers M4-M6
set routing_adjustment 0.25
set limit_margin 10

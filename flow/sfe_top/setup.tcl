# Top setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
source [file join $flow_dir common platform.tcl]

set design sfe_top
set results_dir [flow_env RESULTS_DIR [file join $project_dir build sfe_top]]
file mkdir $results_dir
set sdc_file [flow_env SDC_FILE [file join $project_dir constraints sfe_top.sdc]]
set_thread_count [flow_env NUM_CORES 4]

# Partition views from its own layout
set part_views [flow_env PART_VIEWS [file join $project_dir build sfe_part]]
set part_master sfe_part

# Macros
set summary_master fakeram_256x128
set align_master fakeregfile_64x64
set macro_lefs [list \
  [file join $lef_dir $summary_master.lef] \
  [file join $lef_dir $align_master.lef] \
  [file join $part_views $part_master.lef]]
set macro_libs [list \
  [file join $lib_dir $summary_master.lib] \
  [file join $lib_dir $align_master.lib] \
  [file join $part_views ${part_master}_slow.lib]]

# Outline
# The die is four times as wide as it is high. Its height is two partition
# rows and the channel between them, and the top region takes the width
# that the two partition columns leave.
set channel_height 10.0
set track_period 0.192
set aspect_ratio 4.0
set macro_halo 2.0

# Macros in the top region, measured from its west edge
# A 14 um strip of rows runs beside each partition for its port registers.
# The summary memories stand at the north edge with pins facing the
# scheduler between them; the alignment memories stand at the south edge in
# two pairs, pins facing the combine logic inside each pair.
set port_strip 14.0
set align_channel 14.0

# Routing
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps
set tap_distance 25

# Scan
# The top's flops form 24 equal segments, each ahead of one partition
# chain behind a lockup latch; TAP and reset synchronizer flops stay off.
# Each chain leaves its partition through a second lockup latch into an end
# flop beside the west pins.
set scan_chain_count 24
set scan_part_chains 6
set scan_exclude {u_tap.* u_reset_sync.*}
set lockup_master DLLx1_ASAP7_75t_R
set end_flop_master SDFHx1_ASAP7_75t_R

# Placement
# Percent of area that 1 % of the period is worth far from the target
set period_price 10
set place_density 0.60

# Bumps
set bump_pitch 50.0
set bump_size 16.0

# Clock tree
# The tree sizes BUFx4f, BUFx6f and BUFx12f cells by load, with clusters of
# at most 32 registers within 30 um, since the register clock pins and the
# tree's own cells take most of the top's power. An all-BUFx12f tree with
# clusters of 24 within 20 um spent 1.6 mW more in the workload. The
# partitions are sinks whose insertion delay the tree takes from their
# timing views. Hold is repaired to 2 ps past the limit at both corners
# after the tree. At 6 ps the repair padded so many page inputs that the
# top's hold buffers came to 4.60% of its cell area. On the global routes only ends that miss are repaired,
# with 0.5 ps to spare, because the repair there reads more skew than the
# extracted wires have and padded 1,400 ends that met. The ECO stage repairs
# what is left on extracted wires, in every mode and each corner alone, as
# sign-off times it.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 32
set clock_cluster_diameter 30
set setup_margin 5
set hold_margin 2
set route_hold_margin -0.5

# Routing
# M8 and M9 carry only the supply straps.
set clock_layers M4-M7
set routing_adjustment 0.25
set limit_margin 10

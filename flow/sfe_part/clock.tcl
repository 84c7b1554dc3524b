# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common clock.tcl]
load_stage_corners place $macro_libs

# Take the page buffers off the clock
set memory_pins [detach_memory_clocks [list $sram_master]]

# Build the tree
# Clock wires are priced as M5, on which the tree is routed, rather than by
# the platform's mean of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[layout_tree_options $clock_max_skew] -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# Hang the page buffers on the register tree
attach_memory_clocks $memory_pins
check_fanout_trees $clock_cluster_size

# Space the tree's inner nets from their neighbours
clock_space_inner_nets clock_spaced

# Set the spare flops dont_touch on the built tree
hold_spare_flops

# Read the constraints again on the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree and the slack
estimate_parasitics -placement
set report [file join $results_dir clock_timing.rpt]
report_clock_skew > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage clock

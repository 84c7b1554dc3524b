# Partition routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage_corners clock $macro_libs
layout_extraction_rules [file join $platform_dir rcx_patterns.rules]

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file join $results_dir congestion.rpt]

# Repair limits, setup and hold on the global routes, and route the changes
# Slew and load keep a tenth of their limits in hand, since sign-off's own
# extraction read 3 ps over the 320 ps limit where the estimate was within.
estimate_parasitics -global_routing
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $results_dir congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Check antennas
# The kit's technology LEF has no antenna rules, so this must find none.
set antennas [check_antennas]
if {$antennas > 0} {
  error "route: $antennas antenna violations"
}

# Route in detail to no violations
detailed_route -output_drc [file join $results_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
check_route [file join $results_dir route_drc.rpt]

# Fill every gap in the rows, keeping the taps
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# Report slack on extracted wires
layout_extract_for_timing
set report [file join $results_dir route_timing.rpt]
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

save_stage route

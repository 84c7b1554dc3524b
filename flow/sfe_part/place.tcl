# Partition placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan stitch.tcl]
load_stage pdn $macro_libs
set block [ord::get_db_block]

# Place for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by location
set order [scan_order_by_columns [scan_cells_to_stitch $block] $scan_column_width]
if {[llength $order] < $scan_chain_count} {
  error "scan stitch: only [llength $order] scan flops"
}
set chains [scan_split $order $scan_chain_count]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set cells [lindex $chains $k]
  set last_net [scan_link $block $cells [scan_port_net $block "scan_in\[$k\]"]]
  scan_drive_port $block "scan_out\[$k\]" $last_net
  puts [format "scan stitch: chain %d, %d flops, longest step %.1f um" $k [llength $cells] [scan_longest_hop $cells]]
}

# Repair slew, load and fanout, the scan_en tree among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Write the chains with their final places
set placed {}
foreach chain $chains {
  lappend placed [lmap cell $chain {list [lindex $cell 0] {*}[scan_cell_centre [lindex $cell 0]]}]
}
scan_write_chains [file join $results_dir scan_chains.tsv] $placed

# Report setup at the slow corner
estimate_parasitics -placement
set report [file join $results_dir place_timing.rpt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
report_design_area

save_stage place

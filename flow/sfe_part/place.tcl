# Partition placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan stitch.tcl]
load_stage pdn $macro_libs
set block [ord::get_db_block]

# Place for timing
global_placement -timing_driven -density $place_density

# Spread the spare cells
source [file join $flow_dir common spares.tcl]

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Stitch the chains by location
# Stitching after legalization keeps the steps as measured here.
set order [scan_order [scan_cells_to_stitch $block]]
if {[llength $order] < $scan_chain_count} {
  error "scan stitch: only [llength $order] scan flops"
}
set chains [scan_split $order $scan_chain_count]

# Turn each chain so that it ends at the end nearer its scan_out pin
# The top carries scan_out on to a lockup latch at its west edge in the
# same cycle, so the partition's share is kept short.
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set box [[$block findBTerm "scan_out\[$k\]"] getBBox]
  set pin [list {} [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set cells [lindex $chains $k]
  if {[scan_distance [lindex $cells 0] $pin] < [scan_distance [lindex $cells end] $pin]} {
    lset chains $k [lreverse $cells]
  }
}

for {set k 0} {$k < $scan_chain_count} {incr k} {
  set cells [lindex $chains $k]
  set last_net [scan_link $block $cells [scan_port_net $block "scan_in\[$k\]"]]
  scan_drive_port $block "scan_out\[$k\]" $last_net
  puts [format "scan stitch: chain %d, %d flops, longest step %.1f um" $k [llength $cells] [scan_longest_hop $cells]]
}

# Buffer the ports, and route scan_out on the upper layers
# A buffer at each port stands between the edge and the logic, as sign-off
# asks, and at the outputs it drives the top's wire, so that the view's
# clock-to-output arcs hold a strong driver next to the edge. Later repairs
# keep these buffers. A chain can end up to 140 um from its scan_out pin, and
# the top carries scan_out on to the west edge at speed, so those nets keep
# to M5 and M6.
layout_net_layers [get_nets -of_objects [get_ports scan_out*]] M5-M6
layout_keep_port_buffers
buffer_ports

# Repair the scan nets and the scan_en tree, then setup, and legalize again
# Setup is repaired here already, so that the placed slack is read with
# sized drivers on the long wires rather than with slew buffers alone.
estimate_parasitics -placement
repair_design
repair_timing -setup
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

# Join the supply pins of the repair buffers
connect_supplies

save_stage place

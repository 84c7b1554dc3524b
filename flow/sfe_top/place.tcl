# Top placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan stitch.tcl]
load_stage pdn $macro_libs
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the fetch queue at the fetch pins
# fetch_ready must act in its own cycle, and the queue that it steers is
# else drawn towards the scheduler, up to 70 um from the pins. The queue is
# held in a box that reaches from the north edge into the core and spans
# the fetch pins with a margin each side. Other cells may use the box too.
set fetch_margin 8.0
set fetch_depth 24.0
set dbu [$block getDbUnitsPerMicron]
set fetch_xs {}
foreach bterm [$block getBTerms] {
  if {[string match fetch_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      lappend fetch_xs [[$bpin getBBox] xMin] [[$bpin getBBox] xMax]
    }
  }
}
set core [$block getCoreArea]
set fetch_box [list \
  [expr {max([$core xMin], [tcl::mathfunc::min {*}$fetch_xs] - round($fetch_margin * $dbu))}] \
  [expr {[$core yMax] - round($fetch_depth * $dbu)}] \
  [expr {min([$core xMax], [tcl::mathfunc::max {*}$fetch_xs] + round($fetch_margin * $dbu))}] \
  [$core yMax]]
set fetch_region [odb::dbRegion_create $block fetch_queue]
odb::dbBox_create $fetch_region {*}$fetch_box
set fetch_cells 0
foreach inst [$block getInsts] {
  if {[string match u_sched.u_fetch_queue.* [$inst getName]]} {
    $fetch_region addInst $inst
    incr fetch_cells
  }
}
puts [format "place: fetch queue, %d cells in %.1f %.1f %.1f %.1f um" $fetch_cells \
  {*}[lmap value $fetch_box {expr {double($value) / $dbu}}]]

# Place for timing
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Spread the spare cells
# The groups of the central region, between the partitions, take a second
# NAND2 and a second AO22, which release 1.5's metal-only revision lacked.
set region_west 0
set region_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == 0} {
    set region_west [expr {max($region_west, [$box xMax])}]
  } else {
    set region_east [expr {min($region_east, [$box xMin])}]
  }
}
set spare_extra_region [list [expr {$region_west / double($dbu)}] 0 [expr {$region_east / double($dbu)}] \
  [expr {[[$block getDieArea] yMax] / double($dbu)}]]
source [file join $flow_dir common spares.tcl]

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Stitch the top's segments by location
# Chain 6p+k runs from scan_in through one top segment and a lockup latch
# into chain k of partition p. From there the chain runs to a second lockup
# latch, which takes it back onto the top's clock, and an end flop, both
# beside the west pins, and the end flop drives scan_out.
# Each partition takes the six segments that end nearest its scan pins.
set part_chains [scan_partition_chains [file join $part_views scan_chains.tsv]]
set segments [scan_split [scan_order [scan_cells_to_stitch $block]] $scan_chain_count]
set targets {}
for {set p 0} {$p < $scan_chain_count / $scan_part_chains} {incr p} {
  set box [[[$block findInst "u_part$p"] findITerm "scan_in\[0\]"] getBBox]
  lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set part_segments [dict create]
foreach match [scan_match_segments $segments $targets $scan_part_chains] {
  lassign $match part_index cells
  dict lappend part_segments $part_index $cells
}

# Give a partition's shorter segments to its longer chains
# Segments and partition chains each differ by one flop at most, and pairing
# the longer with the shorter keeps most whole chains within one flop.
set by_chain {}
set part_order [lsort -integer -decreasing -index 1 [lmap k [dict keys $part_chains] {list $k [lindex [dict get $part_chains $k] 0]}]]
dict for {part_index list} $part_segments {
  set shortest_first [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $list]
  foreach cells $shortest_first entry $part_order {
    dict set by_chain [expr {$part_index * $scan_part_chains + [lindex $entry 0]}] $cells
  }
}
set lockup [$db findMaster $lockup_master]
set end_master [$db findMaster $end_flop_master]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set core_west [expr {[[$block getCoreArea] xMin] / 1000.0}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set part_index [expr {$chain / $scan_part_chains}]
  set part_chain [expr {$chain % $scan_part_chains}]
  set part [$block findInst "u_part$part_index"]
  set cells [dict get $by_chain $chain]
  set in_net [scan_port_net $block "scan_in\[$chain\]"]
  set part_in [$part findITerm "scan_in\[$part_chain\]"]
  if {[$part_in getNet] ne "NULL"} {
    $part_in disconnect
  }
  set last_net [scan_link $block $cells $in_net]
  lassign [scan_add_lockup $block $lockup "scan_lockup_$chain" [lindex $cells end 0] $last_net] latch latch_net
  $part_in connect $latch_net
  set part_out [$part findITerm "scan_out\[$part_chain\]"]
  set out_net [$part_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_part${part_index}_out_$part_chain"]
    $part_out connect $out_net
  }

  # End the chain beside its scan_out pin
  # The latch stands next to the end flop rather than at the partition. The
  # long hop is then the one out of the partition, which the hop limit
  # allows, and it may run past the latch's opening edge up to its closing
  # edge. A latch at the partition would leave the long hop half a cycle.
  lassign [scan_add_end $block $lockup $end_master $chain $clock_net $enable_net $out_net] out_latch end_flop end_net
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  scan_place_near $end_flop $core_west $pin_y
  scan_place_near $out_latch [expr {$core_west + [$end_master getWidth] / 1000.0}] $pin_y
  scan_drive_port $block "scan_out\[$chain\]" $end_net

  lassign [dict get $part_chains $part_chain] part_length part_inverted
  lappend chains [list $cells $latch $part $part_length $part_inverted $out_latch $end_flop]
  puts [format "scan stitch: chain %d, %d top flops, lockup, u_part%d chain %d of %d flops, lockup, end flop, longest step %.1f um" \
    $chain [llength $cells] $part_index $part_chain $part_length [scan_longest_hop $cells]]
}

# Join the lockup latches' and end flops' supply pins
connect_supplies

# Route the hops out of the partitions on the upper layers
# Each runs from a partition's inner edge along the channel to a lockup
# latch at the west edge, up to 310 um at speed, so it keeps to M6 and M7
# and their lower resistance.
layout_net_layers [get_nets -of_objects [get_pins scan_lockup_out_*/D]] M6-M7

# Buffer the ports
# A buffer at each port stands between the edge and the logic, as sign-off
# asks, and later repairs keep it.
layout_keep_port_buffers
buffer_ports

# Route scan_in on the upper layers too
# Each runs from the west edge to the first flop of its chain in the top
# region, up to 400 um, and was else cut into 11 to 18 repeaters.
set scan_in_nets {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_in_nets [[[$inst findITerm Y] getNet] getName]
    } else {
      lappend scan_in_nets [[$port getNet] getName]
    }
  }
}
layout_net_layers [get_nets $scan_in_nets] M6-M7

# Repair the scan nets and the scan_en tree, then setup, and legalize again
# Setup is repaired here already, so that the placed slack is read with
# sized drivers on the long wires rather than with slew buffers alone.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Write the chains with their places, for the clock stage to order
set placed {}
foreach chain $chains {
  lassign $chain cells latch part part_length part_inverted out_latch end_flop
  set rows [lmap cell $cells {list [lindex $cell 0] {*}[scan_cell_centre [lindex $cell 0]]}]
  lappend rows [list $latch {*}[scan_cell_centre $latch] lockup 1 0]
  lappend rows [list $part {*}[scan_cell_centre $part] partition $part_length $part_inverted]
  lappend rows [list $out_latch {*}[scan_cell_centre $out_latch] lockup 1 0]
  lappend rows [list $end_flop {*}[scan_cell_centre $end_flop] end 1 1]
  lappend placed $rows
}
scan_write_chains [file join $results_dir scan_chains_placed.tsv] $placed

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

# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common clock.tcl]
load_stage_corners place $macro_libs

# Take the memories off the clock
set memory_pins [detach_memory_clocks [list $summary_master $align_master]]

# Build the tree
# Clock wires are priced as M5, on which the tree is routed, rather than by
# the platform's mean of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[layout_tree_options $clock_max_skew] -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none

# Hang the memories on the register tree
# Each memory's buffer is a twin of the nearest leaf buffer, and then takes
# the largest tree cell, since a small leaf cell gives the memory's 25 fF of
# clock pins some 160 ps of slew.
attach_memory_clocks $memory_pins
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_memory_* [$inst getName]]} {
    $inst swapMaster [$db findMaster [lindex $clock_buffers end]]
  }
}
check_fanout_trees $clock_cluster_size

# Space the tree's inner nets from their neighbours
clock_space_inner_nets clock_spaced

# Clock each partition's entry latches with its own clock pin
# A latch on the top's leaves opened up to 124 ps after the partition's
# flops, which at speed took that from the half cycle into scan_in. A
# buffer beside the leaf buffer that drives the partition's clock pin, on
# that leaf's input, drives a second one among the partition's six entry
# latches, which clocks them one buffer after the partition. With one
# buffer beside the leaf its wire to the latches reached 113 ps of slew, and
# with one among the latches its input wire broke the limit on the leaf's
# trunk (98.8 ps). The buffer beside the leaf is the middle tree cell, since
# the largest took that trunk to 80.9 ps.
set block [ord::get_db_block]
set near_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
set lockup_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
for {set part_index 0} {$part_index < $scan_chain_count / $scan_part_chains} {incr part_index} {
  set leaf ""
  foreach iterm [[[[$block findInst "u_part$part_index"] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    error "clock: no buffer drives the clock pin of u_part$part_index"
  }
  set near [odb::dbInst_create $block $near_master "clkbuf_lockup_${part_index}_0"]
  set far [odb::dbInst_create $block $lockup_master "clkbuf_lockup_${part_index}_1"]
  set near_net [odb::dbNet_create $block "clknet_lockup_${part_index}_0"]
  set far_net [odb::dbNet_create $block "clknet_lockup_${part_index}_1"]
  $near_net setSigType CLOCK
  $far_net setSigType CLOCK
  [$near findITerm A] connect [[$leaf findITerm A] getNet]
  [$near findITerm Y] connect $near_net
  [$far findITerm A] connect $near_net
  [$far findITerm Y] connect $far_net
  set sum_x 0
  set sum_y 0
  for {set k 0} {$k < $scan_part_chains} {incr k} {
    set latch [$block findInst "scan_lockup_[expr {$part_index * $scan_part_chains + $k}]"]
    if {$latch eq "NULL"} {
      error "clock: no entry latch for chain [expr {$part_index * $scan_part_chains + $k}]"
    }
    set clock_pin [$latch findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $far_net
    lassign [$latch getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$leaf getLocation] x y
  $near setLocation $x $y
  $near setPlacementStatus PLACED
  $far setLocation [expr {$sum_x / $scan_part_chains}] [expr {$sum_y / $scan_part_chains}]
  $far setPlacementStatus PLACED
  puts "clock: entry latches of u_part$part_index on clkbuf_lockup_${part_index}_1, behind clkbuf_lockup_${part_index}_0 beside [$leaf getName]"
}

# Set the spare flops dont_touch on the built tree
hold_spare_flops

# Order each chain's flops by clock leaf
# The chains were stitched by place before the tree existed, and a hop
# between flops on different leaves needs hold delay for their skew, where
# one between flops of one leaf needs none. Each chain keeps its flops, its
# ends and so its length.
source [file join $flow_dir scan stitch.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
set block [ord::get_db_block]
set chains [scan_read_chains $block [file join $results_dir scan_chains_placed.tsv]]
set placed {}
set changes_before 0
set changes_after 0
set removed 0
set kept 0
foreach chain $chains {
  set cells {}
  set tail {}
  foreach element $chain {
    lassign $element inst kind length parity
    if {$kind eq "scan"} {
      lappend cells [list $inst {*}[scan_cell_centre $inst]]
    } else {
      lappend tail [list $inst {*}[scan_cell_centre $inst] $kind $length $parity]
    }
  }
  incr changes_before [scan_leaf_changes $cells]
  # Keep the placed order where the new one would hop over 40 um
  set ordered [scan_order_by_leaf $cells]
  if {[scan_longest_hop $ordered] <= 40.0 || [scan_longest_hop $ordered] <= [scan_longest_hop $cells]} {
    set cells $ordered
  } else {
    incr kept
  }
  incr changes_after [scan_leaf_changes $cells]
  incr removed [scan_relink $block $cells]
  lappend placed [concat $cells $tail]
}
puts "scan order: $changes_before hops changed clock leaf before, $changes_after after; $removed buffers left without loads removed; $kept chains kept in their placed order"
foreach rows $placed {
  set cells [lmap row $rows {if {[llength $row] == 3} {set row} else continue}]
  puts [format "scan order: %d flops, longest step %.1f um" [llength $cells] [scan_longest_hop $cells]]
}
scan_write_chains [file join $results_dir scan_chains.tsv] $placed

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

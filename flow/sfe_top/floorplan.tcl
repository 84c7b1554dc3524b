# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_kit_lefs $macro_lefs
read_kit_liberty slow $macro_libs
read_verilog [flow_env NETLIST]
link_design $design

# Leave the router's crosstalk cures out of every stage, and price power
layout_skip_noise_cures
layout_price_power
set_kit_rc
set_kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Size the die from the partition
set part [$db findMaster $part_master]
set part_width [expr {[$part getWidth] / 1000.0}]
set part_height [expr {[$part getHeight] / 1000.0}]
# The north partitions stand on a multiple of 192 nm, the period of the M4
# and M6 tracks together, so that their pins meet the top's tracks; the
# channel grows to the next such height. The die ends on the next whole row
# above them, so that the straps and the north pins end on the same edge.
set channel_low $part_height
set channel_high [expr {ceil(($part_height + $channel_height) / $track_period) * $track_period}]
set die_height [expr {ceil(($channel_high + $part_height) / $row_height) * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set region_width [expr {$die_width - 2 * $part_width}]
puts [format "floorplan: die %.3f x %.3f um, top region %.3f um wide, channel %.3f um" $die_width $die_height $region_width [expr {$channel_high - $channel_low}]]

# Make the die and its rows
# Rows and straps stop 1.08 um short of every edge, so that no rail becomes a
# supply pin there and the pins of the north, south and west edges sit clear
# of the straps' ends.
set edge_margin 1.08
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
make_kit_tracks
set_routing_layers -signal $signal_layers

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lsort -index 0 $found
}
set partitions [instances_of $part_master]
set summaries [instances_of $summary_master]
set aligns [instances_of $align_master]
if {[llength $partitions] != 4 || [llength $summaries] != 2 || [llength $aligns] != 4} {
  error "floorplan: found [llength $partitions] partitions, [llength $summaries] summary and [llength $aligns] alignment memories"
}

# Place the partitions in a 2 x 2 array around the top region
# Each copy turns its east edge, where all its pins are, to the top region.
# The mirrored copies turn the partition's page side toward the channel too.
# The copies reach the die's edges, past the rows, so they are placed as
# instances rather than as macros inside the core.
set east_x [expr {$part_width + $region_width}]
set north_y $channel_high
set places [list \
  u_part0 [list 0 $north_y R0] \
  u_part1 [list 0 0 MX] \
  u_part2 [list $east_x $north_y MY] \
  u_part3 [list $east_x 0 R180]]
foreach {name place} $places {
  lassign $place x y orient
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no partition $name"
  }
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}

# Place the summary memories at the north edge, pins facing each other
set region_x $part_width
set summary_width [expr {[[[lindex $summaries 0 1] getMaster] getWidth] / 1000.0}]
set summary_height [expr {[[[lindex $summaries 0 1] getMaster] getHeight] / 1000.0}]
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
set summary_y [macro_track_y [expr {$core_top - $summary_height}]]
set inner_west [expr {$region_x + 2 * $macro_halo + $port_strip}]
set inner_east [expr {$region_x + $region_width - 2 * $macro_halo - $port_strip}]
place_macro -macro_name [lindex $summaries 0 0] -orientation MY -exact \
  -location [list [expr {round($inner_west / $site_width) * $site_width}] $summary_y]
place_macro -macro_name [lindex $summaries 1 0] -orientation R0 -exact \
  -location [list [expr {round(($inner_east - $summary_width) / $site_width) * $site_width}] $summary_y]

# Place the alignment memories at the south edge in two facing pairs
set align_width [expr {[[[lindex $aligns 0 1] getMaster] getWidth] / 1000.0}]
set pair_width [expr {2 * $align_width + 2 * $macro_halo + $align_channel}]
set group_width [expr {2 * $pair_width + 2 * $macro_halo}]
set group_x [expr {$region_x + ($region_width - $group_width) / 2}]
set offsets [list 0 MY [expr {$pair_width - $align_width}] R0 \
  [expr {$pair_width + 2 * $macro_halo}] MY [expr {$group_width - $align_width}] R0]
foreach entry $aligns {offset orient} $offsets {
  place_macro -macro_name [lindex $entry 0] -orientation $orient -exact \
    -location [list [expr {round(($group_x + $offset) / $site_width) * $site_width}] [macro_track_y $edge_margin ceil]]
}
foreach group [list $partitions $summaries $aligns] {
  foreach entry $group {
    [lindex $entry 1] setPlacementStatus FIRM
  }
}

# Keep the top's logic out of the channels beside the partitions
# The channels carry the TAP and scan wires; soft blockages leave room there
# for the buffers of those wires but not for the logic of the top region.
create_blockage -soft -region [list 0 $channel_low $part_width $channel_high]
create_blockage -soft -region [list $east_x $channel_low $die_width $channel_high]

# Cut rows around the macros and place taps and end caps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins as release 1.1 placed them
# The pin shapes are frozen since release 1.0. pins.tsv holds every signal
# pin's box as release 1.1's routed top has it, tdo_en included, which the
# release 1.1 ECO put beside tdo.
set pin_file [file join [file dirname [info script]] pins.tsv]
set tech [ord::get_db_tech]
set file [open $pin_file]
set placed_pins 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "name\t*" $line]} {
    continue
  }
  lassign [split $line \t] name layer_name x_low y_low x_high y_high status
  set port [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$port eq "NULL" || $layer eq "NULL"} {
    error "floorplan: pin $name on $layer_name of $pin_file is not in the design"
  }
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr placed_pins
}
close $file
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] != 1} {
    error "floorplan: port [$port getName] has [llength [$port getBPins]] pins after $pin_file"
  }
}
puts "floorplan: $placed_pins pins placed from $pin_file"
read_sdc $sdc_file

# Time every stage with the coupling of neighbouring wires, and let setup
# repair space long late nets from their neighbours
layout_coupling_timing
layout_space_late_nets

# Let repair spend more area on the last per cent of the period
# Coupling takes some 150 ps from the worst paths, and the default price
# left near misses that area could mend.
layout_price_period $period_price

# Swap the flops for scan flops
source [file join $flow_dir scan swap.tcl]

save_stage floorplan

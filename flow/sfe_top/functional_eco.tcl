# Top functional ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Open the routed top of the base release
# The base's chain and feed-point tables still hold, since the patch adds no
# scan cell and leaves the grid alone.
set base_dir [flow_env BASE_LAYOUT]
read_kit_liberty slow $macro_libs
read_db [file join $base_dir eco.odb]
set_kit_rc
set_kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$db getDbuPerMicron]
foreach table {scan_chains.tsv power_sources.tsv} {
  file copy -force [file join $base_dir $table] [file join $results_dir $table]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Patch procedures
# Names of the synthesized netlist carry bus brackets, which the database
# keeps escaped.
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [eco_db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "functional eco: no instance $name"
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional eco: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master [eco_db_name $name]
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "functional eco: no net $name"
  }
  return $net
}

proc eco_pin_net {instance pin} {
  set net [[[eco_instance $instance] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "functional eco: $instance/$pin is not connected"
  }
  return $net
}

proc eco_port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "functional eco: no port $name"
  }
  $port getNet
}

proc eco_connect {instance pin net} {
  set iterm [[eco_instance $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional eco: $instance has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_connect_port {name net} {
  [[ord::get_db_block] findBTerm $name] connect $net
}

# A removed cell must leave its output nets without loads, since the patch
# already moved every load that stays onto other nets.
proc eco_remove_cell {name} {
  set inst [eco_instance $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        error "functional eco: removed $name still drives $loads pins of [$net getName]"
      }
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Record the layout as it stands
set before [eco_net_pins]
global_route -start_incremental

# Apply the patch
set patch_file [flow_env FUNCTIONAL_PATCH]
puts "functional eco: patch $patch_file"
source $patch_file
set new_cells {}
foreach name $eco_new_cells {
  lappend new_cells [eco_instance $name]
}
puts "functional eco: [llength $new_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_new_ports] ports added"

# Place each new port beside the old port declared next to it
# It takes the old port's layer and edge and the nearest free place on the
# pin pitch that the floorplan used there, within the channel where the TAP
# and scan pins stand. The pitch is the least distance between two pins of
# that layer on that edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend partitions [$inst getBBox]
  }
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach box $partitions {
  if {[$box yMax] < $middle} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set pin_inset [expr {round(0.5 * $micron)}]
foreach entry $eco_new_ports {
  lassign $entry name neighbour_name
  set neighbour_pin [lindex [[$block findBTerm $neighbour_name] getBPins] 0]
  set neighbour_box [lindex [$neighbour_pin getBoxes] 0]
  set layer [$neighbour_box getTechLayer]
  set x [expr {([$neighbour_box xMin] + [$neighbour_box xMax]) / 2}]
  set y [expr {([$neighbour_box yMin] + [$neighbour_box yMax]) / 2}]
  set taken {}
  foreach port [$block getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box getTechLayer] eq $layer && $centre_x == $x} {
          lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set taken [lsort -integer $taken]
  set pitch 1e9
  foreach low [lrange $taken 0 end-1] high [lrange $taken 1 end] {
    set pitch [expr {min($pitch, $high - $low)}]
  }
  set place ""
  for {set step 1} {$step < 200 && $place eq ""} {incr step} {
    foreach candidate [list [expr {$y + $step * $pitch}] [expr {$y - $step * $pitch}]] {
      if {$candidate < $channel_low + $pin_inset || $candidate > $channel_high - $pin_inset} {
        continue
      }
      set free 1
      foreach other $taken {
        if {abs($other - $candidate) < $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        set place $candidate
        break
      }
    }
  }
  if {$place eq ""} {
    error "functional eco: no free place for port $name beside $neighbour_name"
  }
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($place) / $micron}]] \
    -pin_size [list [expr {double([$neighbour_box getDX]) / $micron}] [expr {double([$neighbour_box getDY]) / $micron}]]
  puts [format "functional eco: port %s on %s at y %.3f um, %.3f um from %s, pin pitch %.3f um" $name [$layer getName] \
    [expr {double($place) / $micron}] [expr {abs($place - $y) / double($micron)}] $neighbour_name [expr {double($pitch) / $micron}]]
}

# Buffer each new output as its neighbour is buffered
# Sign-off wants a buffer at every port that switches. The new port gets the
# same master as the buffer that drives its neighbour, placed beside it.
set spots [dict create]
foreach entry $eco_new_ports {
  lassign $entry name neighbour_name
  set port [$block findBTerm $name]
  if {[$port getIoType] ne "OUTPUT"} {
    error "functional eco: new input $name, only new outputs are handled"
  }
  set neighbour_buffer ""
  foreach iterm [[eco_port_net $neighbour_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set neighbour_buffer [$iterm getInst]
    }
  }
  if {$neighbour_buffer eq "" || ![[$neighbour_buffer getMaster] isCoreAutoPlaceable] \
        || ![string match BUF* [[$neighbour_buffer getMaster] getName]]} {
    error "functional eco: the neighbour $neighbour_name of $name has no port buffer"
  }
  set buffer [insert_buffer -net [eco_port_net $name] -buffer_cell [[$neighbour_buffer getMaster] getName] \
    -buffer_name eco_output_$name -net_name eco_output_$name]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend new_cells $buffer
  dict set spots [$buffer getName] [eco_centre $neighbour_buffer]
}

# Find a spot for each new cell
# A register stands at the nearest of the old registers whose clock it
# shares, nearest to the old cells that the patch connects to, and takes its
# clock, set and reset nets from the nearest of those registers. Each other
# cell stands beside the cell that drives its first input.
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getName] ni $new_names && [$other_inst isPlaced]} {
        lassign [eco_centre $other_inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
}
if {$count == 0} {
  error "functional eco: the new cells connect to no placed cell"
}
set patch_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

foreach entry $eco_shared_pins {
  lassign $entry name pin candidates
  set inst [eco_instance $name]
  if {![dict exists $spots [$inst getName]]} {
    set best ""
    foreach candidate $candidates {
      set other [eco_instance $candidate]
      set distance [eco_distance [eco_centre $other] $patch_centre]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    dict set spots [$inst getName] [eco_centre $best]
  }
  set spot [dict get $spots [$inst getName]]
  set best ""
  foreach candidate $candidates {
    set other [eco_instance $candidate]
    set distance [eco_distance [eco_centre $other] $spot]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set net [[$best findITerm $pin] getNet]
  eco_connect $name $pin $net
  puts "functional eco: $name/$pin joins [$net getName], the net at $pin of [$best getName]"
}

for {set pass 0} {$pass < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $spots [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [$other getInst]
        if {[dict exists $spots [$driver getName]]} {
          dict set spots [$inst getName] [dict get $spots [$driver getName]]
        } elseif {[$driver getName] ni $new_names && [$driver isPlaced]} {
          dict set spots [$inst getName] [eco_centre $driver]
        }
      }
      break
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $spots [$inst getName]]} {
    dict set spots [$inst getName] $patch_centre
  }
}

# Clear the fillers from a small window around each spot
# Only these fillers give way; every other cell keeps its site.
set window_x [expr {round(3.0 * $micron)}]
set window_y [expr {round(2.0 * $row_height * $micron)}]
set removed_fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_cells} {
    continue
  }
  lassign [eco_centre $inst] x y
  dict for {name spot} $spots {
    if {abs($x - [lindex $spot 0]) <= $window_x && abs($y - [lindex $spot 1]) <= $window_y} {
      odb::dbInst_destroy $inst
      incr removed_fillers
      break
    }
  }
}
puts "functional eco: $removed_fillers fillers removed around the new cells"

# Legalize the new cells, every other cell held in place
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    lappend unchanged $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $spots [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
eco_place $unchanged
foreach inst $new_cells {
  lassign [dict get $spots [$inst getName]] x y
  lassign [eco_centre $inst] placed_x placed_y
  puts [format "functional eco: %s %s at (%.3f, %.3f) um, %.3f um from its spot" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($placed_x) / $micron}] [expr {double($placed_y) / $micron}] [expr {[eco_distance [list $x $y] [list $placed_x $placed_y]] / double($micron)}]]
}

# Route the changed nets again
# Every net whose pins changed loses its wires, so that the router routes
# it afresh; every other wire stays as it is unless the router must move it.
set after [eco_net_pins]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "functional eco: [llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc [file join $results_dir functional_eco_drc.rpt] -droute_end_iter 64 -verbose 1
check_route [file join $results_dir functional_eco_drc.rpt]

# Fill the rows again and join the supplies
filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage functional_eco

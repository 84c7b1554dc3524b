# Boundary keep-outs

# Width of the keep-outs, on each side of a partition's boundary
# The specification's signal integrity section derives it from a test pair
# extracted across the gap.
set keepout_width 0.64
set keepout_layers {M2 M3 M4 M5 M6}

# The channel strips of the top stop this far from the die's west edge,
# where the TAP and scan pins stand in the channel and need room for vias.
set keepout_edge_clearance 2.0

# Keep signal wires off a strip along a partition edge
# The strip is blocked on every layer of the list, and on a layer that holds
# pins of the edge it is cut around each pin, one track either side, so that
# the pins keep their access. Cells are kept out of the strip too, since a
# cell there could not reach its pins through the blocked layers. Corners
# are in microns; pins are {layer x0 y0 x1 y1} in database units.
proc keepout_strip {x0 y0 x1 y1 layers pins} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  lassign $box left bottom right top
  set vertical [expr {($right - $left) < ($top - $bottom)}]
  set count 0
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "keepouts: no layer $layer_name"
    }
    set pitch [$layer getPitch]

    # Find the free spans along the strip around this layer's pins
    set cuts {}
    foreach pin $pins {
      lassign $pin pin_layer px0 py0 px1 py1
      if {$pin_layer ne $layer_name || $px1 < $left || $px0 > $right || $py1 < $bottom || $py0 > $top} {
        continue
      }
      if {$vertical} {
        lappend cuts [list [expr {$py0 - $pitch}] [expr {$py1 + $pitch}]]
      } else {
        lappend cuts [list [expr {$px0 - $pitch}] [expr {$px1 + $pitch}]]
      }
    }
    set start [expr {$vertical ? $bottom : $left}]
    set end [expr {$vertical ? $top : $right}]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low > $start} {
        lappend pieces [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $end} {
      lappend pieces [list $start $end]
    }

    # Block each piece
    foreach piece $pieces {
      lassign $piece low high
      if {$vertical} {
        odb::dbObstruction_create $block $layer $left $low $right $high
      } else {
        odb::dbObstruction_create $block $layer $low $bottom $high $top
      }
      incr count
    }
  }
  keepout_cells $left $bottom $right $top
  return $count
}

# Keep cells out of a strip, row by row, beside the fixed cells in it
# Taps and end caps placed before the keep-outs stay where they are, and a
# blockage may not cover them, so each row's blockage is cut around them.
proc keepout_cells {left bottom right top} {
  set block [ord::get_db_block]
  set fixed_cells {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend fixed_cells [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max($bottom, [$box yMin])}]
    set high [expr {min($top, [$box yMax])}]
    set start [expr {max($left, [$box xMin])}]
    set end [expr {min($right, [$box xMax])}]
    if {$low >= $high || $start >= $end} {
      continue
    }
    set fixed {}
    foreach cell $fixed_cells {
      lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
      if {$cell_y0 < [$box yMax] && $cell_y1 > [$box yMin] && $cell_x1 > $start && $cell_x0 < $end} {
        lappend fixed [list $cell_x0 $cell_x1]
      }
    }
    foreach cell [lsort -integer -index 0 $fixed] {
      lassign $cell cell_low cell_high
      if {$cell_low > $start} {
        odb::dbBlockage_create $block $start [$box yMin] $cell_low [$box yMax]
      }
      set start [expr {max($start, $cell_high)}]
    }
    if {$start < $end} {
      odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
    }
  }
}

# Signal pins of a level's ports, as {layer x0 y0 x1 y1}
proc keepout_port_pins {} {
  set pins {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

# Signal pins of an instance, as {layer x0 y0 x1 y1}
# The partition's pins are single shapes, so each pin's box on the layer of
# its master's shape stands for it.
proc keepout_instance_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [$mterm getMPins]
    if {[llength $mpins] == 0} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $pins
}

# Layers of the list that run across a strip along an edge in x
# A wire on such a layer runs parallel to the edge. Wires across the edge,
# on the other layers, couple only at their ends, and at an edge with pins
# they are the pins' own wires.
proc keepout_parallel_layers {layers direction} {
  set tech [ord::get_db_tech]
  lmap layer_name $layers {
    if {[[$tech findLayer $layer_name] getDirection] ne $direction} continue
    set layer_name
  }
}

# Keep a partition's signal wires off its channel-facing and inner edges
# Every copy turns its south edge to the channel between the partition rows
# and its east edge, with all the pins, to the top region. The south strip
# is blocked on every layer, the east strip on the vertical layers, which
# run along it, so that the pins keep their horizontal wires.
proc keepout_partition_inside {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set pins [keepout_port_pins]
  set vertical [keepout_parallel_layers $::keepout_layers VERTICAL]
  set strips [keepout_strip 0 0 $width $::keepout_width $::keepout_layers $pins]
  incr strips [keepout_strip [expr {$width - $::keepout_width}] 0 $width $height $vertical $pins]
  puts "keepouts: $::keepout_width um inside the south and east edges, $strips routing blockages"
}

# Keep the top's wires off the partitions' channel-facing and inner edges
# Each strip runs along the outside of a partition's boundary, the inner one
# on past the channel-facing one so that the corner is covered too. As in
# the partition, the inner strips are blocked on the vertical layers alone.
proc keepout_partition_outside {part_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    error "keepouts: found [llength $partitions] partitions"
  }
  set pins [keepout_port_pins]
  foreach inst $partitions {
    lappend pins {*}[keepout_instance_pins $inst]
  }
  set width $::keepout_width
  set vertical [keepout_parallel_layers $::keepout_layers VERTICAL]
  set strips 0
  foreach inst $partitions {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set die [$block getDieArea]
    set strip_x0 [expr {$x0 <= [$die xMin] / double($dbu) ? $x0 + $::keepout_edge_clearance : $x0}]
    if {$y0 > 0} {
      set channel_strip [list $strip_x0 [expr {$y0 - $width}] $x1 $y0]
      set inner_low [expr {$y0 - $width}]
      set inner_high $y1
    } else {
      set channel_strip [list $strip_x0 $y1 $x1 [expr {$y1 + $width}]]
      set inner_low $y0
      set inner_high [expr {$y1 + $width}]
    }
    if {$x0 == 0} {
      set inner_strip [list $x1 $inner_low [expr {$x1 + $width}] $inner_high]
    } else {
      set inner_strip [list [expr {$x0 - $width}] $inner_low $x0 $inner_high]
    }
    incr strips [keepout_strip {*}$channel_strip $::keepout_layers $pins]
    incr strips [keepout_strip {*}$inner_strip $vertical $pins]
  }
  puts "keepouts: $width um outside each partition's channel-facing and inner edges, $strips routing blockages"
}

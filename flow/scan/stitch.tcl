# Scan chain stitching

# Centre of an instance in microns
proc scan_cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Scan flops that wait for a chain, as {inst x y}
proc scan_cells_to_stitch {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    lappend cells [list $inst {*}[scan_cell_centre $inst]]
  }
  return $cells
}

# Manhattan distance between two cells
proc scan_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# Walk one column from cell first to cell last, visiting every cell
# Cells beyond first are taken out and back (down the west half, up the east
# half), cells between first and last in order, and cells beyond last out and
# back again, so that every step stays inside the column.
proc scan_walk_column {column first last middle} {
  if {[llength $column] == 1} {
    return $column
  }
  set flip [expr {[lindex $first 2] > [lindex $last 2]}]
  set sign [expr {$flip ? -1.0 : 1.0}]
  set low [expr {$sign * [lindex $first 2]}]
  set high [expr {$sign * [lindex $last 2]}]
  set below {}
  set between {}
  set above {}
  foreach cell $column {
    if {$cell eq $first || $cell eq $last} {
      continue
    }
    set y [expr {$sign * [lindex $cell 2]}]
    lappend cell $y
    if {$y < $low} {
      lappend below $cell
    } elseif {$y <= $high} {
      lappend between $cell
    } else {
      lappend above $cell
    }
  }
  set path [list $first]
  set down {}
  set up {}
  foreach cell [lsort -real -decreasing -index end $below] {
    if {[lindex $cell 1] < $middle} {
      lappend down $cell
    } else {
      set up [linsert $up 0 $cell]
    }
  }
  lappend path {*}$down {*}$up {*}[lsort -real -index end $between]
  set up {}
  set down {}
  foreach cell [lsort -real -index end $above] {
    if {[lindex $cell 1] < $middle} {
      lappend up $cell
    } else {
      set down [linsert $down 0 $cell]
    }
  }
  lappend path {*}$up {*}$down $last
  lmap cell $path {lrange $cell 0 2}
}

# Order cells column by column, west to east
# Each column is walked in y and left at the cell nearest the next column,
# which is entered at the cell nearest that one. Where a macro lies between
# two columns, the crossing is so made between the closest pair of cells.
proc scan_order_by_columns {cells column_width} {
  set columns [dict create]
  foreach cell $cells {
    dict lappend columns [expr {int(floor([lindex $cell 1] / $column_width))}] $cell
  }
  set keys [lsort -integer [dict keys $columns]]
  set order {}
  set first ""
  for {set i 0} {$i < [llength $keys]} {incr i} {
    set key [lindex $keys $i]
    set column [lsort -real -index 2 [dict get $columns $key]]
    set middle [expr {($key + 0.5) * $column_width}]
    if {$first eq ""} {
      set first [lindex $column 0]
    }

    # Pick the last cell of this column and the first of the next
    set next_first ""
    if {$i + 1 == [llength $keys]} {
      set last [expr {[lindex $first 2] - [lindex $column 0 2] < [lindex $column end 2] - [lindex $first 2] ? [lindex $column end] : [lindex $column 0]}]
    } else {
      set next [dict get $columns [lindex $keys $i+1]]
      set best 1e9
      set last $first
      foreach cell $column {
        if {$cell eq $first && [llength $column] > 1} {
          continue
        }
        foreach other $next {
          set gap [scan_distance $cell $other]
          if {$gap < $best} {
            set best $gap
            set last $cell
            set next_first $other
          }
        }
      }
    }
    lappend order {*}[scan_walk_column $column $first $last $middle]
    set first $next_first
  }
  return $order
}

# Split an order into chains whose lengths differ by one at most
proc scan_split {order count} {
  set total [llength $order]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

# Net on a port, made if the port has none
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Remove the tie or buffer cells left driving nothing
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Drive an output port from a net, freeing its old driver
proc scan_drive_port {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set old [$port getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $port disconnect
    scan_remove_dead_driver $old
  }
  $port connect $net
}

# Hook the cells of one chain together, SI of each on QN of the one before
proc scan_link {block cells first_net} {
  set net $first_net
  foreach cell $cells {
    set inst [lindex $cell 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Longest step between consecutive cells, in microns
proc scan_longest_hop {cells} {
  set longest 0.0
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set a [lindex $cells $i-1]
    set b [lindex $cells $i]
    set hop [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    if {$hop > $longest} {
      set longest $hop
    }
  }
  return $longest
}

# Write the chains for the shift simulation
# Columns: chain, position, instance, kind, length, x and y in um, and
# whether the bit has been inverted an odd number of times when it leaves
# that element. A chain's last row gives the parity seen at its scan_out.
proc scan_write_chains {path chains} {
  set file [open $path w]
  puts $file "chain\tposition\tinstance\tkind\tlength\tx_um\ty_um\tinverted"
  set index 0
  foreach chain $chains {
    set inverted 0
    set position 0
    foreach element $chain {
      lassign $element inst x y kind length parity
      if {$kind eq ""} {
        set kind scan
        set length 1
        set parity 1
      }
      set inverted [expr {$inverted ^ $parity}]
      puts $file [format "%d\t%d\t%s\t%s\t%d\t%.3f\t%.3f\t%d" $index $position [$inst getName] $kind $length $x $y $inverted]
      incr position
    }
    incr index
  }
  close $file
  puts "scan stitch: wrote $path"
}

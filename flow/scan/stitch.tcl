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
# Cells beyond first are taken out and back, every other one on the way out
# and the rest on the way back, then the cells between first and last in
# order, then the cells beyond last out and back again. Every step so stays
# within about twice the spacing of the cells in the column.
proc scan_walk_column {column first last} {
  if {[llength $column] == 1} {
    return $column
  }
  set sign [expr {[lindex $first 2] > [lindex $last 2] ? -1.0 : 1.0}]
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
  lappend path {*}[scan_out_and_back [lsort -real -decreasing -index end $below]]
  lappend path {*}[lsort -real -index end $between]
  lappend path {*}[scan_out_and_back [lsort -real -index end $above]] $last
  lmap cell $path {lrange $cell 0 2}
}

# Go out over every other cell of a sorted list and back over the rest
proc scan_out_and_back {cells} {
  set out {}
  set back {}
  set index 0
  foreach cell $cells {
    if {$index % 2 == 0} {
      lappend out $cell
    } else {
      set back [linsert $back 0 $cell]
    }
    incr index
  }
  concat $out $back
}

# Order cells column by column, west to east
# Columns hold equal numbers of cells, so that a column is narrow where flops
# are dense and wider where they are sparse, as beside a macro. Each column
# is walked in y and left at the cell nearest the next column, which is
# entered at the cell nearest that one; where a macro lies between two
# columns, the crossing is so made between the closest pair of cells.
proc scan_order_by_columns {cells column_size} {
  set sorted [lsort -real -index 1 $cells]
  set columns {}
  for {set i 0} {$i < [llength $sorted]} {incr i $column_size} {
    lappend columns [lsort -real -index 2 [lrange $sorted $i [expr {$i + $column_size - 1}]]]
  }
  if {[llength $columns] > 1 && [llength [lindex $columns end]] < $column_size / 2} {
    set tail [lindex $columns end]
    set columns [lreplace $columns end-1 end [lsort -real -index 2 [concat [lindex $columns end-1] $tail]]]
  }
  set order {}
  set first ""
  for {set i 0} {$i < [llength $columns]} {incr i} {
    set column [lindex $columns $i]
    if {$first eq ""} {
      set first [lindex $column 0]
    }

    # Pick the last cell of this column and the first of the next
    set next_first ""
    if {$i + 1 == [llength $columns]} {
      set last [expr {[lindex $first 2] - [lindex $column 0 2] < [lindex $column end 2] - [lindex $first 2] ? [lindex $column end] : [lindex $column 0]}]
    } else {
      set next [lindex $columns $i+1]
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
    lappend order {*}[scan_walk_column $column $first $last]
    set first $next_first
  }
  return $order
}

# Order cells for the chains, keeping the longest step short
# Columns cross the gaps that run east to west between groups of flops, and
# rows cross those that run north to south, so both walks are made at a few
# column sizes and the one with the shortest longest step is kept. The large
# sizes serve the top, whose flops stand in narrow strips between memories.
proc scan_order {cells} {
  set best ""
  set best_step 1e9
  foreach direction {columns rows} {
    set turned $cells
    if {$direction eq "rows"} {
      set turned [lmap cell $cells {list [lindex $cell 0] [lindex $cell 2] [lindex $cell 1]}]
    }
    foreach size {16 24 40 64 96 128 160 256 320} {
      set order [scan_order_by_columns $turned $size]
      if {$direction eq "rows"} {
        set order [lmap cell $order {list [lindex $cell 0] [lindex $cell 2] [lindex $cell 1]}]
      }
      set step [scan_longest_hop $order]
      puts [format "scan order: %s of %d flops, longest step %.1f um" $direction $size $step]
      if {$step < $best_step} {
        set best $order
        set best_step $step
      }
    }
  }
  return $best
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

# Lengths and parities of a partition's chains, from its chain file
proc scan_partition_chains {path} {
  set file [open $path]
  gets $file header
  set chains {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance kind length x y inverted
    dict set chains $chain [list [expr {$position + 1}] $inverted]
  }
  close $file
  return $chains
}

# Put a lockup latch after a segment's last flop, on that flop's clock
# The latch passes data while the clock is low and holds it through the high
# phase, so a partition clocked later than the top still takes the bit the
# top launched a cycle before.
proc scan_add_lockup {block master name last_inst data_net} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set out_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out_net
  set box [$last_inst getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return [list $latch $out_net]
}

# End a chain in a lockup latch and a scan flop, both on one clock
# The latch takes the bit that a partition launched on its own, later clock
# tree. The flop takes the latch's output on both D and SI, so that it shifts
# in capture too and holds no state of its own. Returns the latch, the flop
# and the flop's QN net.
proc scan_add_end {block latch_master flop_master chain clock_net enable_net data_net} {
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_out_$chain"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set latch_net [odb::dbNet_create $block "scan_lockup_out_${chain}_q"]
  [$latch findITerm Q] connect $latch_net
  set flop [odb::dbInst_create $block $flop_master "scan_end_$chain"]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm D] connect $latch_net
  [$flop findITerm SI] connect $latch_net
  set out_net [odb::dbNet_create $block "scan_end_${chain}_qn"]
  [$flop findITerm QN] connect $out_net
  list $latch $flop $out_net
}

# Put a cell down near a point in microns, for legalization to finish
proc scan_place_near {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Give each segment a target, each target taking count segments
# Pairs go by the distance from the nearer end of a segment to the target,
# shortest first. Each segment comes back turned so that it ends at the end
# nearer its target.
proc scan_match_segments {segments targets count} {
  set pairs {}
  for {set s 0} {$s < [llength $segments]} {incr s} {
    set segment [lindex $segments $s]
    for {set t 0} {$t < [llength $targets]} {incr t} {
      set target [list {} {*}[lindex $targets $t]]
      set gap [tcl::mathfunc::min [scan_distance [lindex $segment 0] $target] [scan_distance [lindex $segment end] $target]]
      lappend pairs [list $gap $s $t]
    }
  }
  set given [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap s t
    if {[dict exists $given $s] || ([dict exists $taken $t] && [dict get $taken $t] >= $count)} {
      continue
    }
    dict set given $s $t
    dict incr taken $t
  }
  set result {}
  for {set s 0} {$s < [llength $segments]} {incr s} {
    set segment [lindex $segments $s]
    set t [dict get $given $s]
    set target [list {} {*}[lindex $targets $t]]
    if {[scan_distance [lindex $segment 0] $target] < [scan_distance [lindex $segment end] $target]} {
      set segment [lreverse $segment]
    }
    lappend result [list $t $segment]
  }
  return $result
}

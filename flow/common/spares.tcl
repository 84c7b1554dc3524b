# Spare cells

set spare_prefix spare_
set spare_share 0.01
set spare_flavor R

# Cells of one group and the constant on their inputs
# The kit has no two-input multiplexer, so AO22x1 stands in for one, with
# one of the inverters for its select. Each spare is named after its cell,
# numbered within its group (spare_7_NAND2x1_1).
set spare_group {
  INVx1 low
  INVx1 low
  BUFx2 low
  NAND2x1 high
  NOR2x1 low
  AOI21x1 high
  OAI21x1 low
  AOI22x1 high
  OAI22x1 low
  AO22x1 high
  DFFHQNx1 low
}

# Cells that the groups of one region take besides
# A level sets spare_extra_region, {x0 y0 x1 y1} in microns, to give the
# groups there these cells too.
set spare_extra_group {
  NAND2x1 high
  AO22x1 high
}
if {![info exists spare_extra_region]} {
  set spare_extra_region {}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the level's cells, taps and fillers apart
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr level_cells
  }
}
set group_size [expr {[llength $spare_group] / 2}]
set group_target [expr {max(1, round($spare_share * $level_cells / $group_size))}]

# Find the masters and the group's width
# A grid point must hold the wider group of the extra region.
set spare_masters [dict create]
set group_width 0
foreach {kind value} [concat $spare_group $spare_extra_group] {
  set master [$db findMaster ${kind}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$spare_flavor"
  }
  dict set spare_masters $kind $master
  incr group_width [$master getWidth]
}
foreach tie {TIEHIx1 TIELOx1} {
  set master [$db findMaster ${tie}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${tie}_ASAP7_75t_$spare_flavor"
  }
  dict set spare_masters $tie $master
  incr group_width [$master getWidth]
}

# Keep the grid to rows away from blockages
# Rows are already cut around each macro and its halo. A grid point holds a
# group where one row covers the whole group centred on it.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set spare_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_row_at {x y width} {
  set half [expr {$width / 2}]
  foreach blockage $::spare_blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y >= $y0 && $y < $y1} {
      return ""
    }
  }
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x - $half >= $x0 && $x + $half <= $x1} {
      return $row
    }
  }
  return ""
}

# Grid points of a square pitch over the core, as {x y row}
proc spare_grid {pitch width} {
  set core [$::block getCoreArea]
  set columns [expr {int([$core dx] / $pitch)}]
  set rows [expr {int([$core dy] / $pitch)}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2.0}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {round($x0 + $i * $pitch)}]
      set y [expr {round($y0 + $j * $pitch)}]
      set row [spare_row_at $x $y $width]
      if {$row ne ""} {
        lappend points [list $x $y $row]
      }
    }
  }
  return $points
}

# Shrink the pitch until the grid holds the groups
set core [$block getCoreArea]
set pitch [expr {max([$core dx], [$core dy])}]
set points {}
while {$pitch > 2 * $group_width} {
  set points [spare_grid $pitch $group_width]
  if {[llength $points] >= $group_target} {
    break
  }
  set pitch [expr {$pitch * 0.99}]
}
if {[llength $points] < $group_target} {
  error "spares: found room for [llength $points] of $group_target groups"
}

# Find the core clock's net at its port
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no net on the clk port"
}
set spare_clock [$clock_port getNet]

# Place each group in one row, centred on its point, with its tie cells
# Every cell is dont_touch, so that repair and hold fixing leave it alone,
# but the flop, whose clock pin goes on the core clock. A flop with a tied
# clock is an unclocked register, which the placed check fails, and a
# register that an ECO adds needs a balanced clock that no metal change can
# give it. The tree builder stops on a dont_touch sink, so the clock stage
# sets the flops dont_touch once the tree is built.
set site [expr {round($site_width * $dbu)}]
set group 0
set spare_count 0
set extra_groups 0
foreach point $points {
  lassign $point x y row
  lassign $row row_x0 row_y0 row_x1 row_y1 orient
  set left [expr {$row_x0 + (($x - $group_width / 2 - $row_x0) / $site) * $site}]
  set nets [dict create]
  foreach {value tie pin} {high TIEHIx1 H low TIELOx1 L} {
    set inst [odb::dbInst_create $block [dict get $spare_masters $tie] "${spare_prefix}${group}_tie_$value"]
    set net [odb::dbNet_create $block "${spare_prefix}${group}_$value"]
    [$inst findITerm $pin] connect $net
    dict set nets $value $net
    $inst setOrient $orient
    $inst setLocation $left $row_y0
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr left [[$inst getMaster] getWidth]
  }
  set cells $spare_group
  if {[llength $spare_extra_region] == 4} {
    lassign [lmap value $spare_extra_region {expr {round($value * $dbu)}}] extra_x0 extra_y0 extra_x1 extra_y1
    if {$x >= $extra_x0 && $x < $extra_x1 && $y >= $extra_y0 && $y < $extra_y1} {
      set cells [concat $spare_group $spare_extra_group]
      incr extra_groups
    }
  }
  set numbers [dict create]
  foreach {kind value} $cells {
    dict incr numbers $kind
    set name "${spare_prefix}${group}_${kind}_[expr {[dict get $numbers $kind] - 1}]"
    set inst [odb::dbInst_create $block [dict get $spare_masters $kind] $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $value]
      }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y0
    $inst setPlacementStatus PLACED
    if {![string match DFF* $kind]} {
      $inst setDoNotTouch 1
    }
    incr left [[$inst getMaster] getWidth]
    incr spare_count
  }
  incr group
}
puts [format "spares: %d groups on a %.2f um grid, %d of them with the extra cells, %d cells and %d tie cells, %.2f %% of the %d cells placed" \
  $group [expr {$pitch / double($dbu)}] $extra_groups $spare_count [expr {2 * $group}] [expr {100.0 * $spare_count / $level_cells}] $level_cells]

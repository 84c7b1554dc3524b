# Scan chain order by clock leaf

# Chains as the stitch wrote them, each a list of {inst kind length parity}
proc scan_read_chains {block path} {
  set file [open $path]
  gets $file header
  set chains [dict create]
  set parity 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name kind length x y inverted
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: no instance $name of $path"
    }
    if {$position == 0} {
      set parity 0
    }
    dict lappend chains $chain [list $inst $kind $length [expr {$inverted ^ $parity}]]
    set parity $inverted
  }
  close $file
  return [dict values $chains]
}

# Net on a register's clock pin
proc scan_leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  $net getName
}

# Clock leaf and 25 um square of a flop
# A leaf behind a clock gate can spread wider than a cluster of the tree,
# so its flops are taken square by square.
proc scan_leaf_group {cell} {
  lassign $cell inst x y
  format "%s/%d/%d" [scan_leaf_net $inst] [expr {int($x / 25.0)}] [expr {int($y / 25.0)}]
}

# Visit cells nearest first, from a point
proc scan_nearest_walk {cells x y} {
  set walk {}
  while {[llength $cells]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set cell [lindex $cells $best]
    set cells [lreplace $cells $best $best]
    lappend walk $cell
    lassign $cell inst x y
  }
  return $walk
}

# Shorten a path through points by reversing stretches, ends fixed
# Steps count by their squares, so that one long step costs more than
# several short ones.
proc scan_two_opt {points order} {
  set count [llength $order]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        lassign [lindex $points [lindex $order $i-1]] ax ay
        lassign [lindex $points [lindex $order $i]] bx by
        lassign [lindex $points [lindex $order $j]] cx cy
        lassign [lindex $points [lindex $order $j+1]] dx dy
        set now [expr {(abs($ax - $bx) + abs($ay - $by)) ** 2 + (abs($cx - $dx) + abs($cy - $dy)) ** 2}]
        set turned [expr {(abs($ax - $cx) + abs($ay - $cy)) ** 2 + (abs($bx - $dx) + abs($by - $dy)) ** 2}]
        if {$turned < $now - 1e-6} {
          set order [concat [lrange $order 0 $i-1] [lreverse [lrange $order $i $j]] [lrange $order $j+1 end]]
          set better 1
        }
      }
    }
  }
  return $order
}

# Order a chain's flops so that those on one clock leaf follow each other
# The first and the last flop stay, since the scan input and the lockup
# latch are wired to them. The leaves are visited by a short path between
# their centres, and each leaf is walked nearest first from where the one
# before ended, leaving last the flop nearest the next leaf.
proc scan_order_by_leaf {cells} {
  set first [lindex $cells 0]
  set last [lindex $cells end]
  set members [dict create]
  dict set members [scan_leaf_group $first] {}
  foreach cell [lrange $cells 1 end-1] {
    dict lappend members [scan_leaf_group $cell] $cell
  }
  set last_leaf [scan_leaf_group $last]
  if {![dict exists $members $last_leaf]} {
    dict set members $last_leaf {}
  }

  # Centres of the leaves, the first flop's leaf first and the last's last
  set leaves [list [scan_leaf_group $first]]
  foreach leaf [dict keys $members] {
    if {$leaf ni $leaves && $leaf ne $last_leaf} {
      lappend leaves $leaf
    }
  }
  if {$last_leaf ne [lindex $leaves 0]} {
    lappend leaves $last_leaf
  }
  set points {}
  foreach leaf $leaves {
    set list [dict get $members $leaf]
    if {$leaf eq [lindex $leaves 0]} {
      lappend list $first
    }
    if {$leaf eq $last_leaf} {
      lappend list $last
    }
    set x 0.0
    set y 0.0
    foreach cell $list {
      set x [expr {$x + [lindex $cell 1]}]
      set y [expr {$y + [lindex $cell 2]}]
    }
    lappend points [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
  }

  # Visit the leaves nearest first, then shorten the path
  set count [llength $leaves]
  set order [list 0]
  set left {}
  for {set i 1} {$i < $count - ($last_leaf ne [lindex $leaves 0])} {incr i} {
    lappend left $i
  }
  while {[llength $left]} {
    lassign [lindex $points [lindex $order end]] x y
    set best 0
    set best_distance 1e18
    foreach candidate $left {
      lassign [lindex $points $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  if {$last_leaf ne [lindex $leaves 0]} {
    lappend order [expr {$count - 1}]
  }
  set order [scan_two_opt $points $order]

  # Walk each leaf
  set result [list $first]
  lassign $first inst x y
  foreach index $order next [concat [lrange $order 1 end] [list ""]] {
    set list [dict get $members [lindex $leaves $index]]
    if {![llength $list]} {
      continue
    }
    if {$next ne ""} {
      lassign [lindex $points $next] nx ny
    } else {
      lassign $last inst nx ny
    }
    set exit 0
    set exit_distance 1e18
    set position 0
    foreach cell $list {
      set distance [expr {abs([lindex $cell 1] - $nx) + abs([lindex $cell 2] - $ny)}]
      if {$distance < $exit_distance} {
        set exit $position
        set exit_distance $distance
      }
      incr position
    }
    set exit_cell [lindex $list $exit]
    set walk [scan_nearest_walk [lreplace $list $exit $exit] $x $y]
    lappend walk $exit_cell
    lappend result {*}$walk
    lassign $exit_cell inst x y
  }
  lappend result $last
  if {[llength $result] != [llength $cells]} {
    error "scan order: a chain of [llength $cells] flops came out with [llength $result]"
  }
  return $result
}

# Wire a chain's flops in a new order
# Each SI moves to the QN net of the flop before it. A buffer or inverter
# that drove only scan inputs and is left without loads goes.
proc scan_relink {block cells} {
  set freed {}
  foreach previous [lrange $cells 0 end-1] cell [lrange $cells 1 end] {
    set inst [lindex $cell 0]
    set si [$inst findITerm SI]
    set old [$si getNet]
    set new [[[lindex $previous 0] findITerm QN] getNet]
    if {$new eq "NULL"} {
      set new [odb::dbNet_create $block "[[lindex $previous 0] getName]_scan_out"]
      [[lindex $previous 0] findITerm QN] connect $new
    }
    if {$old eq $new} {
      continue
    }
    $si disconnect
    $si connect $new
    if {$old ne "NULL"} {
      lappend freed [$old getName]
    }
  }
  set removed 0
  while {[llength $freed]} {
    set freed [lassign $freed name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend freed [$input getName]
    }
  }
  return $removed
}

# Hops between flops on different clock leaves
proc scan_leaf_changes {cells} {
  set changes 0
  foreach previous [lrange $cells 0 end-1] cell [lrange $cells 1 end] {
    if {[scan_leaf_net [lindex $previous 0]] ne [scan_leaf_net [lindex $cell 0]]} {
      incr changes
    }
  }
  return $changes
}

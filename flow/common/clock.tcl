# Clock tree procedures

# Clock pins of the memories, as {instance pin net}
proc memory_clock_pins {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {clk wclk rclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName] has no net on $pin"
      }
      lappend found [list [$inst getName] $pin [$net getName]]
    }
  }
  return $found
}

# Take the memories' clock pins off their nets
# The tree builder would put the memories on a macro tree of their own,
# which clocks them ahead of the registers and costs hold buffers on every
# memory input.
proc detach_memory_clocks {masters} {
  set block [ord::get_db_block]
  set pins [memory_clock_pins $masters]
  foreach entry $pins {
    lassign $entry inst_name pin net_name
    [[$block findInst $inst_name] findITerm $pin] disconnect
  }
  puts "clock: took [llength $pins] memory clock pins off the tree"
  return $pins
}

# Is the instance a register of the scan chains or a plain flop
proc clock_is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Leaf nets of the tree below a net, as {net driver}
# The walk passes the tree's buffers and stops at clock gates, so that
# every leaf carries the ungated clock of the root net.
proc clock_leaf_nets {root} {
  set leaves {}
  set todo [list [list $root ""]]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net driver
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_is_register $inst]} {
        incr registers
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] $inst]
        }
      }
    }
    if {$registers > 0 && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Clock gate that drives a net, or "" for any other driver
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Root of the tree above a net, through its buffers
proc clock_root_net {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Give each memory a clock buffer beside the nearest leaf of its clock's tree
# The buffer is a twin of the nearest leaf buffer and hangs on that leaf's
# input, so the memory is clocked with the registers around it. Its clock
# pins, some 25 fF, stay off the leaf's own net, whose registers would else
# see a clock edge over the 60 ps that sign-off allows at the typical corner.
# A memory clock behind its own clock gate keeps that gate, which moves
# beside the twin and takes the twin's output as its clock. The gate is
# strong enough for the macro's pins.
proc attach_memory_clocks {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves_of [dict create]
  set memories [dict create]
  foreach entry $pins {
    lassign $entry inst_name pin net_name
    dict lappend memories $inst_name [list $pin $net_name]
  }
  set index 0
  dict for {inst_name entries} $memories {
    set inst [$block findInst $inst_name]
    lassign [lindex $entries 0] pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock: no net $net_name"
    }

    # Find the tree above the memory's clock, through its gate if it has one
    set root $net
    set gate [clock_gate_driver $net]
    if {$gate ne ""} {
      set gate_clock [[$gate findITerm CLK] getNet]
      if {$gate_clock eq "NULL"} {
        error "clock: gate [$gate getName] of $inst_name has no clock"
      }
      set root [clock_root_net $gate_clock]
    }
    set root_name [$root getName]
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [clock_leaf_nets $root]
    }
    set leaves [dict get $leaves_of $root_name]
    if {[llength $leaves] == 0} {
      error "clock: the tree of $root_name has no leaf with registers"
    }

    # Find the pin's place and the nearest leaf buffer
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    set box [$inst getBBox]
    if {!$found} {
      set x [$box xMin]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_net driver
      set distance [expr {abs([[$driver getBBox] xMin] - $x) + abs([[$driver getBBox] yMin] - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    # Add the twin outside the memory's halo on the pin side
    # A gated memory's twin hangs one level higher in the tree, on the input
    # of the buffer that drives the leaf, so that the gate behind it takes
    # the place of the leaf's delay. On the leaf's input the gate clocked
    # the memories one gate delay after their registers, and their inputs
    # took 354 hold buffers at the top, against 148 without gates.
    set source [[$best findITerm A] getNet]
    set gated 0
    foreach entry $entries {
      if {[clock_gate_driver [$block findNet [lindex $entry 1]]] ne ""} {
        set gated 1
      }
    }
    if {$gated} {
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set source [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_memory_$index"]
    set twin_net [odb::dbNet_create $block "clknet_memory_$index"]
    $twin_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $twin_net
    set reach [expr {round(3.0 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set place_x [expr {[$box xMin] - $reach - [[$buffer getMaster] getWidth]}]
      set gate_x [expr {$place_x - $reach}]
    } else {
      set place_x [expr {[$box xMax] + $reach}]
      set gate_x [expr {$place_x + [[$buffer getMaster] getWidth] + $reach}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED

    # Clock each pin from the twin, or from its gate behind the twin
    set gates {}
    foreach entry $entries {
      lassign $entry pin net_name
      set net [$block findNet $net_name]
      set gate [clock_gate_driver $net]
      if {$gate eq ""} {
        [$inst findITerm $pin] connect $twin_net
        continue
      }
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $twin_net
      [$inst findITerm $pin] connect $net
      lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
      if {!$found} {
        set pin_y $y
      }
      if {$x - [$box xMin] < [$box xMax] - $x} {
        $gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth]}] $pin_y
      } else {
        $gate setLocation $gate_x $pin_y
      }
      $gate setPlacementStatus PLACED
      lappend gates [$gate getName]
    }
    set behind [expr {[llength $gates] ? ", driving [join $gates {, }]" : ""}]
    puts [format "clock: %s on clkbuf_memory_%d, a twin of %s %.1f um away%s" $inst_name $index \
      [$best getName] [expr {$best_distance / double($dbu)}] $behind]
    incr index
  }
}

# Check that every clock gate and scan_en drive a buffered tree
# A gate or the scan_en port that drives more than limit pins directly has
# no tree behind it.
proc check_fanout_trees {limit} {
  set block [ord::get_db_block]
  set failed {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      lappend failed "[$inst getName] drives nothing"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $limit} {
      lappend failed "[$inst getName] drives $loads pins"
    }
  }
  set net [[$block findBTerm scan_en] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > $limit} {
    lappend failed "scan_en drives $loads pins"
  }
  puts "clock: $gates clock gates and scan_en checked, at most $limit pins on a net"
  if {[llength $failed]} {
    error "clock: no tree behind [join $failed {, }]"
  }
}

# Mark the spare flops dont_touch once the tree has taken them
# The tree builder stops on a dont_touch sink, so the place stage leaves the
# flops free until now.
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [clock_is_register $inst]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "clock: $count spare flops set dont_touch"
}

# Give the inner nets of the clock trees a spacing rule
# Every clock net from a root through the last buffer level takes double
# spacing on every layer. A leaf net, which reaches a register's or a
# memory's clock pin, keeps the default rule. Returns the count of nets.
proc clock_space_inner_nets {rule} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing {M2:M7 *2}
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF|DLL|DHL|fakeram|fakeregfile)} [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf || $loads == 0} {
      continue
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr count
  }
  puts "clock: spacing rule $rule on $count inner clock nets"
  return $count
}

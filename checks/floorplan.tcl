# Floorplan and scan check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {sfe_part sfe_top}} {
  puts "FAIL  setup: CHECK_LEVEL must be sfe_part or sfe_top, not '$level'"
  exit 1
}
set failures 0
set items 0

# Print one item
proc item {name figure limit pass} {
  global failures items
  incr items
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s  %-34s %-28s %s" $verdict $name $figure $limit]
}

# Run one item's measurement, failing it when the measurement breaks
proc measure {name body} {
  global failures items
  if {[catch {uplevel 1 $body} message]} {
    incr items
    incr failures
    puts [format "FAIL  %-34s could not be measured: %s" $name $message]
  }
}

# Read the flow's settings and the placed layout
if {[catch {
  source [file join flow $level setup.tcl]
  set def_file [flow_env CHECK_DEF [file join $results_dir place.def]]
  set extra_lefs {}
  if {$level eq "sfe_top"} {
    lappend extra_lefs [flow_env PART_LEF [file join $part_views sfe_part.lef]]
  }
  read_kit_lefs [concat $macro_lefs $extra_lefs]
  read_def $def_file
} message]} {
  puts "FAIL  setup: the layout could not be read: $message"
  exit 1
}
puts "check: $level, $def_file"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Micron figures of an instance
proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

proc centre_of {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Gap between two boxes, 0 where they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [tcl::mathfunc::max 0.0 [expr {$bx0 - $ax1}] [expr {$ax0 - $bx1}]]
  set dy [tcl::mathfunc::max 0.0 [expr {$by0 - $ay1}] [expr {$ay0 - $by1}]]
  expr {hypot($dx, $dy)}
}

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# Side of the die that a pin lies on
proc pin_side {bterm} {
  lassign $::die_box x0 y0 x1 y1
  set found {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set sx0 [expr {[$shape xMin] / double($::dbu)}]
      set sy0 [expr {[$shape yMin] / double($::dbu)}]
      set sx1 [expr {[$shape xMax] / double($::dbu)}]
      set sy1 [expr {[$shape yMax] / double($::dbu)}]
      set side none
      if {abs($sx0 - $x0) < 0.001} {
        set side west
      } elseif {abs($sx1 - $x1) < 0.001} {
        set side east
      } elseif {abs($sy0 - $y0) < 0.001} {
        set side south
      } elseif {abs($sy1 - $y1) < 0.001} {
        set side north
      }
      lappend found [list $side [expr {($sx0 + $sx1) / 2}] [expr {($sy0 + $sy1) / 2}] [[$shape getTechLayer] getName]]
    }
  }
  return $found
}

# Hold every pin of a group to one side and a stretch of it
proc check_pin_group {name patterns side low high} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    set shapes [pin_side $bterm]
    if {[llength $shapes] == 0} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    foreach shape $shapes {
      lassign $shape found x y
      set along [expr {$side in {east west} ? $y : $x}]
      if {$found ne $side || $along < $low - 0.001 || $along > $high + 0.001} {
        lappend wrong "[$bterm getName] $found [format %.2f $along]"
      }
    }
  }
  if {$count == 0} {
    error "no pin matches $patterns"
  }
  item "pins $name" "$count pins, [llength $wrong] off" "$side [format %.1f $low]-[format %.1f $high] um" [expr {[llength $wrong] == 0}]
  foreach line [lrange $wrong 0 4] {
    puts "      off: $line"
  }
}

# Highest layer of the signal pins and wires
proc check_layers {top_layer supply_layer} {
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set highest 0
  set highest_name none
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $highest} {
          set highest $level
          set highest_name [[$shape getTechLayer] getName]
        }
      }
    }
  }
  item "signal pin layers" "up to $highest_name" "$top_layer at most" [expr {$highest <= $limit}]
  set highest 0
  set highest_name none
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # walk the wire's paths, which name the layer of every segment
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set step [$decoder next]
      if {$step == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        continue
      }
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name [$layer getName]
      }
    }
  }
  item "signal wire layers" "up to $highest_name" "$top_layer at most" [expr {$highest <= $limit}]
  set flow_top [lindex [split $::signal_layers -] 1]
  item "flow routing setting" $::signal_layers "$top_layer at most" \
    [expr {[[$tech findLayer $flow_top] getRoutingLevel] <= $limit}]
  set supply_layers {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  set supply_layers [dict keys $supply_layers]
  item "supply pin layer" [expr {[llength $supply_layers] ? [join $supply_layers ,] : "none"}] $supply_layer \
    [expr {$supply_layers eq [list $supply_layer]}]
}

# Least gap between a macro and any other cell, taps aside
proc check_halos {halo} {
  set least 1e9
  set worst ""
  foreach macro $::macros {
    set macro_box [box_of $macro]
    lassign $macro_box x0 y0 x1 y1
    set reach [list [expr {$x0 - $halo - 1}] [expr {$y0 - $halo - 1}] [expr {$x1 + $halo + 1}] [expr {$y1 + $halo + 1}]]
    foreach inst $::cells {
      set cell_box [box_of $inst]
      if {[box_gap $cell_box $reach] > 0} {
        continue
      }
      set gap [box_gap $cell_box $macro_box]
      if {$gap < $least} {
        set least $gap
        set worst "[$inst getName] at [$macro getName]"
      }
    }
  }
  if {$least > 1e8} {
    item "macro halos" "no cell within [expr {$halo + 1}] um" "$halo um at least" 1
  } else {
    item "macro halos" "[format %.2f $least] um least" "$halo um at least" [expr {$least >= $halo - 0.001}]
    if {$least < $halo - 0.001} {
      puts "      closest: $worst"
    }
  }
}

# Walk the scan chains from the scan_in ports
# Buffers and inverters, clock inverters among them, which setup repair
# may use on a data path, pass a chain on; scan flops, lockup latches and
# hardened partitions are its elements. A net whose chain goes on to more
# than one place, or ends nowhere, breaks the walk.
proc chain_sinks {net} {
  set found {}
  set parity 0
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $parity $index]
      } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list scan $inst $parity]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend todo [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

proc walk_chain {port_name} {
  set port [$::block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$port_name has no net"
  }
  set net [$port getNet]
  set elements {}
  set parity 0
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      error "after [llength $elements] elements the chain from $port_name goes to [llength $sinks] places"
    }
    lassign [lindex $sinks 0] kind object step index
    set parity [expr {$parity ^ $step}]
    switch $kind {
      port {
        return [list $elements $object $parity]
      }
      scan {
        lappend elements [list scan $object {*}[centre_of $object]]
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend elements [list lockup $object {*}[centre_of $object]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        lappend elements [list block $object {*}[centre_of $object] $index]
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$net eq "NULL" || [llength $elements] > 100000} {
      error "the chain from $port_name stops after [llength $elements] elements"
    }
  }
}

# Longest step between consecutive scan cells of one level
# The specification allows a hop over 40 um only across a partition
# boundary, either way: from a top cell into a partition's chain or out of
# it to a top cell. Those hops are counted and not judged; a hop between two
# cells of the same level is judged wherever it runs.
proc longest_step {elements} {
  set longest 0.0
  set where ""
  set across 0
  set previous ""
  foreach element $elements {
    lassign $element kind inst x y
    if {$kind eq "block"} {
      if {$previous ne ""} {
        incr across
      }
      set previous block
      continue
    }
    if {$previous eq "block"} {
      incr across
    } elseif {$previous ne ""} {
      lassign $previous px py pname
      set step [expr {abs($x - $px) + abs($y - $py)}]
      if {$step > $longest} {
        set longest $step
        set where "$pname to [$inst getName]"
      }
    }
    set previous [list $x $y [$inst getName]]
  }
  list $longest $where $across
}

# SE pins off scan_en's tree
# The tree may hold buffers and inverters; every SE pin must see scan_en
# itself, not its inverse.
proc check_scan_enable {} {
  set port [$::block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_en has no net"
  }
  set reached {}
  set inverted 0
  set todo [list [list [$port getNet] 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend todo [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        if {$parity} {
          incr inverted
        } else {
          dict set reached [$inst getName] 1
        }
      }
    }
  }
  set total 0
  set missing 0
  foreach inst $::cells {
    if {[[$inst getMaster] findMTerm SE] eq "NULL"} {
      continue
    }
    incr total
    if {![dict exists $reached [$inst getName]]} {
      incr missing
    }
  }
  item "scan_en to SE pins" "$total SE pins, $missing off the tree" "all, not inverted" [expr {$total > 0 && $missing == 0}]
}

# Partition chains as the partition's stitch wrote them
proc partition_chains {path} {
  set file [open $path]
  gets $file header
  set lengths {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance kind length
    dict incr lengths $chain $length
  }
  close $file
  return $lengths
}

if {$level eq "sfe_part"} {
  # Utilization with the page buffers
  # The size is set once from the synthesized area, to whole rows and sites,
  # and placement repair adds a few percent of cell area, so 52% is held to
  # within 3 points.
  measure utilization {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      # filler cells of a routed layout are not utilization
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    lassign $core_box x0 y0 x1 y1
    set percent [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    item utilization [format "%.1f %%" $percent] "52 +- 3 %" [expr {abs($percent - 52.0) <= 3.0}]
  }

  # Page buffers: two, flush north, pins facing the channel between them
  measure "page buffer places" {
    set buffers [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [box_of $inst] 0]}]]
    if {[llength $buffers] != 2} {
      error "[llength $buffers] macros"
    }
    lassign [lindex $buffers 0] west
    lassign [lindex $buffers 1] east
    set orients "[$west getOrient] [$east getOrient]"
    item "page buffer orientation" "west $orients east" "MY R0" [expr {$orients eq "MY R0"}]
    set top [lindex $core_box 3]
    set tops [lmap inst [list $west $east] {expr {$top - [lindex [box_of $inst] 3]}}]
    item "page buffers flush north" "[format %.3f [tcl::mathfunc::max {*}$tops]] um below" "0.05 um at most" \
      [expr {[tcl::mathfunc::max {*}$tops] <= 0.05}]
    set channel [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    item "channel between buffers" "[format %.2f $channel] um" "14 um plus halos at least" \
      [expr {$channel >= 14.0 + 2 * $macro_halo - 0.06}]
    set strip [expr {[lindex $core_box 2] - [lindex [box_of $east] 2]}]
    item "port strip east of buffers" "[format %.2f $strip] um" "14 um plus halo at least" \
      [expr {$strip >= 14.0 + $macro_halo - 0.06}]
  }
  measure "macro halos" {
    check_halos $macro_halo
  }

  # Pins on the east edge
  set middle [expr {[lindex $die_box 3] / 2}]
  set height [lindex $die_box 3]
  measure "pins page" {
    check_pin_group "page and cfg" {page_* cfg_*} east 0 $middle
  }
  measure "pins clock" {
    check_pin_group "clock and reset" {clk rst_n} east [expr {$middle - 1}] [expr {$middle + 1}]
  }
  measure "pins sel" {
    check_pin_group "sel and bist" {sel_* bist_*} east $middle $height
  }
  measure "pins scan" {
    check_pin_group "scan" {scan_*} east $middle $height
  }
  measure "layers" {
    check_layers M6 M6
  }

  # Chains
  set chains {}
  measure "chains" {
    set stitched 0
    for {set k 0} {$k < 64} {incr k} {
      if {[$block findBTerm "scan_in\[$k\]"] eq "NULL"} {
        break
      }
      lassign [walk_chain "scan_in\[$k\]"] elements end parity
      if {$end ne "scan_out\[$k\]"} {
        error "scan_in\[$k\] ends at $end"
      }
      lappend chains $elements
    }
    item "chain count" [llength $chains] 6 [expr {[llength $chains] == 6}]
    set lengths [lmap chain $chains {llength $chain}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    item "chain length spread" [format "%d to %d, %.2f %%" $shortest $longest $spread] "2 % at most" [expr {$spread <= 2.0}]
    set worst 0.0
    set where ""
    foreach chain $chains {
      lassign [longest_step $chain] step at
      if {$step > $worst} {
        set worst $step
        set where $at
      }
    }
    item "longest scan step" [format "%.1f um" $worst] "40 um at most, but across a partition boundary" [expr {$worst <= 40.0}]
    if {$worst > 40.0} {
      puts "      step: $where"
    }
    set on_chains 0
    foreach chain $chains {
      incr on_chains [llength $chain]
    }
    set scan_flops 0
    foreach inst $cells {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    item "scan flops on chains" "$on_chains of $scan_flops" "all" [expr {$on_chains == $scan_flops && $scan_flops > 0}]
  }
  measure "scan_en" {
    check_scan_enable
  }
}

if {$level eq "sfe_top"} {
  # Die shape
  lassign $die_box dx0 dy0 dx1 dy1
  set die_width [expr {$dx1 - $dx0}]
  set die_height [expr {$dy1 - $dy0}]
  measure "die aspect" {
    set ratio [expr {$die_width / $die_height}]
    item "die aspect" [format "%.1f x %.1f um, %.3f" $die_width $die_height $ratio] "4:1 within 1 %" [expr {abs($ratio - 4.0) <= 0.04}]
  }

  # Partitions: quadrant, orientation, inner edge on the top region
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sfe_part"} {
      dict set partitions [$inst getName] $inst
    }
  }
  measure "partition places" {
    set expected {u_part0 {west north R0} u_part1 {west south MX} u_part2 {east north MY} u_part3 {east south R180}}
    set wrong {}
    dict for {name want} $expected {
      if {![dict exists $partitions $name]} {
        error "no partition $name"
      }
      set inst [dict get $partitions $name]
      lassign [centre_of $inst] x y
      set found [list [expr {$x < $die_width / 2 ? "west" : "east"}] [expr {$y > $die_height / 2 ? "north" : "south"}] [$inst getOrient]]
      if {$found ne $want} {
        lappend wrong "$name $found"
      }
    }
    item "partition quadrants" "[expr {4 - [llength $wrong]}] of 4 as planned" "NW R0, SW MX, NE MY, SE R180" [expr {[llength $wrong] == 0}]
    foreach line $wrong {
      puts "      wrong: $line"
    }
    set boxes [dict map {name inst} $partitions {box_of $inst}]
    set channel_west [expr {[lindex [dict get $boxes u_part0] 1] - [lindex [dict get $boxes u_part1] 3]}]
    set channel_east [expr {[lindex [dict get $boxes u_part2] 1] - [lindex [dict get $boxes u_part3] 3]}]
    set channel [tcl::mathfunc::max $channel_west $channel_east]
    item "channel between partition rows" [format "%.2f and %.2f um" $channel_west $channel_east] "12 um at most" \
      [expr {$channel <= 12.0 && [tcl::mathfunc::min $channel_west $channel_east] > 0}]
    set region [expr {[lindex [dict get $boxes u_part2] 0] - [lindex [dict get $boxes u_part0] 2]}]
    set region_south [expr {[lindex [dict get $boxes u_part3] 0] - [lindex [dict get $boxes u_part1] 2]}]
    item "top region width" [format "%.2f um" $region] "equal in both rows" [expr {abs($region - $region_south) < 0.01}]
  }
  measure "macro halos" {
    check_halos $macro_halo
  }

  # Pins by interface
  measure "pins" {
    set boxes [dict map {name inst} $partitions {box_of $inst}]
    set region_low [lindex [dict get $boxes u_part0] 2]
    set region_high [lindex [dict get $boxes u_part2] 0]
    set channel_low [lindex [dict get $boxes u_part1] 3]
    set channel_high [lindex [dict get $boxes u_part0] 1]
    check_pin_group "page and fetch" {page_* fetch_*} north $region_low $region_high
    check_pin_group "bitmap" {bitmap_*} south $region_low $region_high
    check_pin_group "TAP and scan" {tck trst_n tms tdi tdo scan_*} west $channel_low $channel_high
  }
  measure "layers" {
    check_layers M7 M9
  }

  # Chains through the partitions
  measure "chains" {
    set part_lengths [partition_chains [flow_env PART_CHAINS [file join $part_views scan_chains.tsv]]]
    set chains {}
    set lengths {}
    set missing_lockups 0
    for {set c 0} {$c < 64} {incr c} {
      if {[$block findBTerm "scan_in\[$c\]"] eq "NULL"} {
        break
      }
      lassign [walk_chain "scan_in\[$c\]"] elements end parity
      if {$end ne "scan_out\[$c\]"} {
        error "scan_in\[$c\] ends at $end"
      }
      set length 0
      set previous ""
      foreach element $elements {
        set kind [lindex $element 0]
        if {$kind eq "scan"} {
          incr length
        } elseif {$kind eq "block"} {
          incr length [dict get $part_lengths [lindex $element 4]]
          if {$previous ne "lockup"} {
            incr missing_lockups
          }
        }
        set previous $kind
      }
      lappend chains $elements
      lappend lengths $length
    }
    item "chain count" [llength $chains] 24 [expr {[llength $chains] == 24}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    item "chain length spread" [format "%d to %d, %.2f %%" $shortest $longest $spread] "2 % at most" [expr {$spread <= 2.0}]
    item "lockup latches" "$missing_lockups crossings without" "one at every crossing" [expr {$missing_lockups == 0}]
    set worst 0.0
    set where ""
    set across 0
    foreach chain $chains {
      lassign [longest_step $chain] step at crossings
      incr across $crossings
      if {$step > $worst} {
        set worst $step
        set where $at
      }
    }
    item "longest scan step in the top" [format "%.1f um" $worst] "40 um at most, but across a partition boundary" [expr {$worst <= 40.0}]
    if {$worst > 40.0} {
      puts "      step: $where"
    }
    puts "      not judged: $across hops across a partition boundary"
  }
  measure "scan_en" {
    check_scan_enable
  }
}

# Boundary keep-outs
# Each strip along a partition edge that faces the channel or the top
# region must be blocked for signal wires on the layers that run along it,
# a pin's own track aside, and hold no cell but the fixed taps and caps.
# Points along the strip's middle line, a tenth of a micron apart, are
# tested against the obstructions of each layer.
source [file join flow common keepouts.tcl]
proc keepout_covered {layer_name x y} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && $x >= [$box xMin] && $x <= [$box xMax]
        && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc keepout_pin_track {layer_name x y} {
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  foreach pin $::keepout_pins {
    lassign $pin pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer_name && $x >= $x0 - $pitch && $x <= $x1 + $pitch && $y >= $y0 - $pitch && $y <= $y1 + $pitch} {
      return 1
    }
  }
  return 0
}
proc check_keepout_strip {name x0 y0 x1 y1 layers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points 0
  set open {}
  set along_x [expr {($x1 - $x0) > ($y1 - $y0)}]
  set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
  set steps [expr {int($length / 0.1)}]
  foreach layer_name $layers {
    for {set k 0} {$k <= $steps} {incr k} {
      set along [expr {min($length, $k * 0.1)}]
      set x [expr {round(($along_x ? $x0 + $along : ($x0 + $x1) / 2.0) * $dbu)}]
      set y [expr {round(($along_x ? ($y0 + $y1) / 2.0 : $y0 + $along) * $dbu)}]
      incr points
      if {![keepout_covered $layer_name $x $y] && ![keepout_pin_track $layer_name $x $y]} {
        lappend open [format "%s %.2f %.2f" $layer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > round($x0 * $dbu) && [$box xMin] < round($x1 * $dbu) && [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      lappend cells [$inst getName]
    }
  }
  item "keep-out $name" "[llength $open] of $points open, [llength $cells] cells" "[join $layers ,] blocked, no cell" \
    [expr {[llength $open] == 0 && [llength $cells] == 0}]
  foreach point [lrange $open 0 4] {
    puts "      open: $point"
  }
  foreach cell [lrange $cells 0 4] {
    puts "      cell: $cell"
  }
}
measure "keep-outs" {
  set vertical [keepout_parallel_layers $keepout_layers VERTICAL]
  set keepout_pins [keepout_port_pins]
  set width $keepout_width
  lassign $die_box dx0 dy0 dx1 dy1
  if {$level eq "sfe_part"} {
    check_keepout_strip "south edge" $dx0 $dy0 $dx1 [expr {$dy0 + $width}] $keepout_layers
    check_keepout_strip "east edge" [expr {$dx1 - $width}] $dy0 $dx1 $dy1 $vertical
  } else {
    set parts {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "sfe_part"} {
        lappend parts $inst
        lappend keepout_pins {*}[keepout_instance_pins $inst]
      }
    }
    if {[llength $parts] != 4} {
      error "[llength $parts] partitions"
    }
    foreach inst $parts {
      lassign [box_of $inst] x0 y0 x1 y1
      set strip_x0 [expr {$x0 <= $dx0 ? $x0 + $keepout_edge_clearance : $x0}]
      if {$y0 > $dy0} {
        check_keepout_strip "[$inst getName] channel" $strip_x0 [expr {$y0 - $width}] $x1 $y0 $keepout_layers
      } else {
        check_keepout_strip "[$inst getName] channel" $strip_x0 $y1 $x1 [expr {$y1 + $width}] $keepout_layers
      }
      if {$x0 <= $dx0} {
        check_keepout_strip "[$inst getName] inner" $x1 $y0 [expr {$x1 + $width}] $y1 $vertical
      } else {
        check_keepout_strip "[$inst getName] inner" [expr {$x0 - $width}] $y0 $x0 $y1 $vertical
      }
    }
  }
}

puts "check: $items items, $failures failed"
if {$failures > 0 || $items == 0} {
  exit 1
}
exit 0

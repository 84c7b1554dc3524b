# Cell breakdown of the top

# Sorts the cells of one stage of the top's layout by what made them and
# what they serve, against the synthesized netlist, and times the hold
# paths that the hold buffers serve at one corner.

source [file join flow sfe_top setup.tcl]
set stage [flow_env BREAKDOWN_STAGE eco]
set netlist [flow_env NETLIST [file join $project_dir build syn top net synth.v]]
set signoff_dir [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]]
set out_dir [flow_env BREAKDOWN_OUT [file join $project_dir build checks breakdown]]

proc fail {message} {
  puts "FAIL  breakdown: $message"
  exit 1
}
set corner [flow_env BREAKDOWN_CORNER fast]
if {$corner ni {slow fast}} {
  fail "BREAKDOWN_CORNER must be slow or fast, not $corner"
}
file mkdir $out_dir
suppress_msg 1212

# Names as the netlist writes them, without escapes
proc plain_name {name} {
  string map {\\ {}} $name
}

# Read the synthesized cells
if {![file exists $netlist]} {
  fail "no synthesized netlist $netlist"
}
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $line -> master name]} {
    dict set synthesized [plain_name $name] $master
  }
}
close $file
if {[dict size $synthesized] == 0} {
  fail "no standard cell in $netlist"
}
puts "breakdown: [dict size $synthesized] standard cells in $netlist"

# Find the stage that saved each cell first
proc def_components {path} {
  set names {}
  set file [open $path]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      lappend names [plain_name $name]
    }
  }
  close $file
  return $names
}
set born [dict create]
foreach name {floorplan pdn place clock route final eco} {
  if {$name eq $stage} {
    break
  }
  set path [file join $results_dir $name.def]
  if {![file exists $path]} {
    fail "no stage $path"
  }
  foreach cell [def_components $path] {
    if {![dict exists $born $cell]} {
      dict set born $cell $name
    }
  }
  puts "breakdown: read the cells of $path"
}

# Read the layout
set def [file join $results_dir $stage.def]
if {![file exists $def]} {
  fail "no layout $def"
}
read_kit_lefs $macro_lefs
read_kit_liberty $corner $macro_libs
read_def $def
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "breakdown: read $def"

proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

# Count and measure one group of cells
proc tally {table key area} {
  upvar $table counts
  if {![dict exists $counts $key]} {
    dict set counts $key {0 0.0}
  }
  lassign [dict get $counts $key] count sum
  dict set counts $key [list [incr count] [expr {$sum + $area}]]
}

# Sort the cells by what made them
# The layout steps name the cells they add: hold repair holdN and the
# ECO's hold fix eco_hold_N, the clock
# tree builder clkbuf_ and clone_ for a cell it copies, the clock stage
# clkbuf_memory_N for the memories, the port buffers inputN and outputN,
# the repairs of placement, slew, load, wire length and setup rebufferN
# (buffers, or inverters in pairs),
# load_slewN and max_lengthN, setup repair remapN for logic it rebuilds, and
# the scan stitch scan_lockup_N, scan_lockup_out_N and scan_end_N. A tie
# cell copied for one load takes that
# load's name. Taps and fillers are not counted as cells, as in the cell
# targets, and the spare cells (spare_) and their tie cells are counted
# apart.
set added_kinds {
  {^(hold|eco_hold_)[0-9]+$} hold
  {^clkbuf_} clock
  {^clone_} clock
  {^scan_lockup_(out_)?[0-9]+$} lockup
  {^scan_end_[0-9]+$} scan_end
  {^(input|output)[0-9]+$} port
  {^(rebuffer|load_slew|max_length)[0-9]+$} repair
  {^remap[0-9]+$} rebuilt
}
proc scan_twin {master} {
  regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} twin
  return $twin
}
set cells {}
set kind [dict create]
set name_of [dict create]
set area_of [dict create]
set physical_count 0
set physical_area 0.0
set spare_kinds [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr physical_count
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name]} {
    regsub {_ASAP7_75t_.*$} $master_name {} family
    tally spare_kinds $family $area
    continue
  }
  dict set name_of $inst $name
  dict set area_of $inst $area
  lappend cells $inst
  if {[dict exists $synthesized $name]} {
    set mapped [dict get $synthesized $name]
    if {$master_name eq $mapped} {
      dict set kind $inst mapped
    } elseif {$master_name eq [scan_twin $mapped]} {
      dict set kind $inst swapped
    } else {
      dict set kind $inst resized
    }
    continue
  }
  set found ""
  foreach {pattern label} $added_kinds {
    if {[regexp $pattern $name]} {
      set found $label
      break
    }
  }
  if {$found eq "" && [string match TIE* $master_name]} {
    set found tie
  }
  # Repairs may also buffer with a pair of inverters, clock inverters too.
  if {$found in {hold port} && ![regexp {^(BUF|HB)} $master_name]} {
    set found ""
  }
  if {$found eq "repair" && ![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
    set found ""
  }
  if {$found eq ""} {
    lappend unknown "$name ($master_name)"
    continue
  }
  dict set kind $inst $found
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known kind, first [lrange $unknown 0 4]"
}
set removed {}
set kept [dict create]
foreach inst $cells {
  dict set kept [dict get $name_of $inst] 1
}
dict for {name master} $synthesized {
  if {![dict exists $kept $name]} {
    lappend removed [list $name $master]
  }
}
puts "breakdown: [llength $cells] cells of the top's own, [llength $removed] synthesized cells gone"

# Print a table of counts and areas against a total area
proc print_table {title counts order total_area} {
  puts ""
  puts $title
  puts [format "  %-44s %7s %10s %7s" group cells "area um2" "share"]
  set count_sum 0
  set area_sum 0.0
  foreach key $order {
    if {![dict exists $counts $key]} {
      continue
    }
    lassign [dict get $counts $key] count area
    puts [format "  %-44s %7d %10.2f %6.2f%%" $key $count $area [expr {100.0 * $area / $total_area}]]
    incr count_sum $count
    set area_sum [expr {$area_sum + $area}]
  }
  puts [format "  %-44s %7d %10.2f %6.2f%%" total $count_sum $area_sum [expr {100.0 * $area_sum / $total_area}]]
}

set total_area 0.0
foreach inst $cells {
  set total_area [expr {$total_area + [dict get $area_of $inst]}]
}

# Units of the synthesized logic
# Registers, clock gates and wrappers keep the RTL's names. A queue gets a
# row of its own.
proc unit_of_name {name} {
  if {[regexp {^(u_sched\.u_fetch_queue|u_combine\.u_bitmap_queue)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_summary_command|u_summary_fail|u_align_fail|g_part|g_align_bist)[.\[]} $name]} {
    return "BIST command and fail pipes"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(part_rst_n|unit_rst_n|start_up|enable_q)[\[$]} $name]} {
    return "reset and enable registers"
  }
  return ""
}

# Driver of a net, as {port NAME}, {pin ITERM} or {none}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_through {inst} {
  expr {[dict exists $::kind $inst] && [dict get $::kind $inst] in {hold port repair}}
}

# Give each unnamed logic cell the unit of the nearest named cell it feeds
# Synthesis names the registers by the RTL and numbers the logic, so the
# logic is traced backward from every named cell, partition and output
# port, through the added buffers, and each cell goes to the first one
# that reaches it.
set unit [dict create]
set queue {}
foreach inst [lsort -command {apply {{a b} {string compare [dict get $::name_of $a] [dict get $::name_of $b]}}} $cells] {
  set label [unit_of_name [dict get $name_of $inst]]
  if {$label ne "" && [dict get $kind $inst] in {mapped swapped resized}} {
    dict set unit $inst $label
    lappend queue [list $inst $label]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $part_master} {
    lappend queue [list $inst "logic into the partitions"]
  } else {
    lappend queue [list $inst [unit_of_name [plain_name [$inst getName]]]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] "logic into the output ports"]
  }
}
proc unnamed_logic {inst} {
  expr {[dict exists $::kind $inst] && [dict get $::kind $inst] in {mapped swapped resized rebuilt} \
    && [regexp {^(_[0-9]+_|remap[0-9]+)$} [dict get $::name_of $inst]]}
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  lassign [lindex $queue $head] object label
  if {[string match *dbNet* $object]} {
    set nets [list $object]
  } else {
    set nets {}
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      continue
    }
    set source [[lindex $driver 1] getInst]
    if {[is_through $source]} {
      lappend nets [input_net $source]
    } elseif {[unnamed_logic $source] && ![dict exists $unit $source]} {
      dict set unit $source $label
      lappend queue [list $source $label]
    }
  }
}

# Tabulate the cells by kind
set kind_labels {
  mapped "synthesized, as mapped"
  swapped "synthesized, swapped for its scan flop"
  resized "synthesized, resized"
  rebuilt "logic rebuilt by setup repair"
  port "port buffers"
  repair "repair buffers"
  clock "clock tree"
  hold "hold buffers"
  lockup "lockup latches"
  scan_end "scan chain end flops"
  tie "tie cell copies"
}
set by_kind [dict create]
set by_stage [dict create]
foreach inst $cells {
  set key [dict get $kind_labels [dict get $kind $inst]]
  tally by_kind $key [dict get $area_of $inst]
  if {[dict get $kind $inst] ni {mapped swapped resized}} {
    set name [dict get $name_of $inst]
    set first [expr {[dict exists $born $name] ? [dict get $born $name] : $stage}]
    tally by_stage "$key, $first" [dict get $area_of $inst]
  }
}
puts ""
puts "breakdown: $stage of the top, [llength $cells] cells of [format %.2f $total_area] um2, taps, end caps and fillers apart ($physical_count cells, [format %.2f $physical_area] um2)"
print_table "Cells by kind" $by_kind [dict values $kind_labels] $total_area
print_table "Spare cells and their tie cells, apart from the cells above" $spare_kinds [lsort [dict keys $spare_kinds]] $total_area
set removed_area 0.0
set removed_kinds [dict create]
foreach entry $removed {
  lassign $entry name master
  set area [master_area [$db findMaster $master]]
  set removed_area [expr {$removed_area + $area}]
  regsub {x[0-9p]+_ASAP7.*$} $master {} family
  dict incr removed_kinds $family
}
puts [format "  synthesized cells no longer in the layout: %d, %.2f um2 (%s)" [llength $removed] $removed_area \
  [join [lmap {family count} [lsort -stride 2 -index 1 -integer -decreasing $removed_kinds] {string cat "$family $count"}] {, }]]
set growth [dict create mapped 0.0 swapped 0.0 resized 0.0]
set mapped_area 0.0
foreach inst $cells {
  set label [dict get $kind $inst]
  if {$label ni {mapped swapped resized}} {
    continue
  }
  set before [master_area [$db findMaster [dict get $synthesized [dict get $name_of $inst]]]]
  set mapped_area [expr {$mapped_area + $before}]
  dict set growth $label [expr {[dict get $growth $label] + [dict get $area_of $inst] - $before}]
}
puts [format "  synthesized cells kept: %.2f um2 as mapped, %.2f um2 in the layout, of which same-size scan flops add %.2f um2 and resized cells %.2f um2" \
  $mapped_area [expr {$mapped_area + [dict get $growth swapped] + [dict get $growth resized]}] [dict get $growth swapped] [dict get $growth resized]]
set stage_order {}
foreach {short label} $kind_labels {
  foreach first {floorplan pdn place clock route final eco} {
    lappend stage_order "$label, $first"
  }
}
print_table "Added cells by the stage that saved them first" $by_stage $stage_order $total_area

# Net group of a port
proc port_group {name} {
  regsub {\[.*$} $name {} bus
  switch -glob $bus {
    page_* { return "page stream, north" }
    fetch_* { return "fetch requests, north" }
    bitmap_* { return "bitmaps, south" }
    tck - tms - tdi - tdo* - trst_n { return "TAP, west" }
    scan_en { return "scan enable, west" }
    scan_* { return "scan in and out, west" }
    clk - rst_n { return "clock and reset, north" }
  }
  return "port $bus"
}

# Net group of a partition pin
proc partition_group {pin} {
  regsub {\[.*$} $pin {} bus
  switch -glob $bus {
    page_* { return "partition page bus" }
    cfg_* { return "partition configuration" }
    bist_* { return "partition BIST" }
    sel_* { return "partition selection bits" }
    scan_* { return "partition scan" }
    rst_n { return "partition reset" }
  }
  return "partition $bus"
}

# Kind of an end of a buffer tree: port, partition, memory or cell
proc end_kind {entry} {
  lassign $entry type object
  if {$type eq "port"} {
    return [list port [port_group $object]]
  }
  set inst [$object getInst]
  set master [[$inst getMaster] getName]
  set pin [[$object getMTerm] getName]
  if {$master eq $::part_master} {
    return [list partition [partition_group $pin]]
  }
  if {$master eq $::summary_master} {
    return [list memory "summary SRAM pins"]
  }
  if {$master eq $::align_master} {
    return [list memory "alignment memory pins"]
  }
  return [list cell $pin]
}

# Loads of a tree of buffers below a net, as {port NAME} or {pin ITERM}
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_through $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
  }
  return $loads
}

# Root of the tree that a buffer stands in, as {port NAME}, {pin ITERM} or {none}
proc tree_root {inst} {
  while {1} {
    set driver [net_driver [input_net $inst]]
    if {[lindex $driver 0] ne "pin" || ![is_through [[lindex $driver 1] getInst]]} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
  }
}

# Net group of a tree from its root and loads
# Ports come first, then partition and memory pins, then scan hops, reset
# and tie-offs, and what is left goes to the unit of the driving cell.
proc tree_group {root loads} {
  set ends [list $root {*}$loads]
  foreach level {port partition memory} {
    foreach end $ends {
      if {[lindex $end 0] ni {port pin}} {
        continue
      }
      lassign [end_kind $end] type group
      if {$type eq $level} {
        return $group
      }
    }
  }
  set scan 1
  foreach end $loads {
    lassign [end_kind $end] type pin
    set inst [[lindex $end 1] getInst]
    if {!($type eq "cell" && ($pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [dict get $::name_of $inst]])))} {
      set scan 0
    }
  }
  if {$scan && [llength $loads]} {
    return "scan hops"
  }
  if {[lindex $root 0] ne "pin"} {
    return "undriven"
  }
  set source [[lindex $root 1] getInst]
  if {[string match TIE* [[$source getMaster] getName]]} {
    return "tie-offs"
  }
  set name [dict get $::name_of $source]
  set label [unit_of_name $name]
  if {$label in {"reset and enable registers" u_reset_sync}} {
    return "reset fan-out"
  }
  if {$label eq "" && [dict exists $::unit $source]} {
    set label [dict get $::unit $source]
  }
  if {$label eq ""} {
    set label "unassigned logic"
  }
  return "logic of $label"
}

# Place of a tree end in microns
proc end_place {entry} {
  lassign $entry type object
  if {$type eq "port"} {
    set box [[$::block findBTerm $object] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  set box [[$object getInst] getBBox]
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Half perimeter of the box around a tree's ends
proc tree_span {ends} {
  set xs {}
  set ys {}
  foreach end $ends {
    lassign [end_place $end] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Group the port and repair buffers by the nets they serve
# Each buffer belongs to the tree of buffers between one driver and its
# loads. A tree's span is the half perimeter around its driver and loads.
set group_of [dict create]
set tree_of_root [dict create]
set trees [dict create]
foreach inst $cells {
  if {[dict get $kind $inst] ni {port repair}} {
    continue
  }
  set root [tree_root $inst]
  set key [lindex $root 0]:[lindex $root 1]
  if {![dict exists $tree_of_root $key]} {
    if {[lindex $root 0] eq "pin"} {
      set loads [tree_loads [[lindex $root 1] getNet]]
    } elseif {[lindex $root 0] eq "port"} {
      set loads [tree_loads [[$block findBTerm [lindex $root 1]] getNet]]
    } else {
      set loads [tree_loads [output_net $inst]]
    }
    set group [tree_group $root $loads]
    dict set tree_of_root $key $group
    set ends $loads
    if {[lindex $root 0] ne "none"} {
      lappend ends $root
    }
    lassign [expr {[dict exists $trees $group] ? [dict get $trees $group] : {0 0 0.0}}] count load_sum span_sum
    dict set trees $group [list [incr count] [expr {$load_sum + [llength $loads]}] [expr {$span_sum + [tree_span $ends]}]]
  }
  dict set group_of $inst [dict get $tree_of_root $key]
}
set by_net [dict create]
foreach inst $cells {
  set label [dict get $kind $inst]
  if {$label ni {port repair}} {
    continue
  }
  set group [dict get $group_of $inst]
  if {![dict exists $by_net $group]} {
    dict set by_net $group {0 0 0.0}
  }
  lassign [dict get $by_net $group] ports repairs area
  if {$label eq "port"} {
    incr ports
  } else {
    incr repairs
  }
  dict set by_net $group [list $ports $repairs [expr {$area + [dict get $area_of $inst]}]]
}
puts ""
puts "Port and repair buffers by the nets they serve, in [dict size $tree_of_root] trees"
puts [format "  %-36s %6s %7s %9s %7s %6s %10s %9s" group port repair "area um2" share trees "loads/tree" "span um"]
set sums {0 0 0.0 0}
foreach group [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::by_net $b] 2] > [lindex [dict get $::by_net $a] 2] ? 1 : -1}
}}} [dict keys $by_net]] {
  lassign [dict get $by_net $group] ports repairs area
  lassign [dict get $trees $group] count load_sum span_sum
  puts [format "  %-36s %6d %7d %9.2f %6.2f%% %6d %10.1f %9.1f" $group $ports $repairs $area \
    [expr {100.0 * $area / $total_area}] $count [expr {double($load_sum) / $count}] [expr {$span_sum / $count}]]
  lassign $sums sum_ports sum_repairs sum_area sum_trees
  set sums [list [incr sum_ports $ports] [incr sum_repairs $repairs] [expr {$sum_area + $area}] [incr sum_trees $count]]
}
lassign $sums sum_ports sum_repairs sum_area sum_trees
puts [format "  %-36s %6d %7d %9.2f %6.2f%% %6d" total $sum_ports $sum_repairs $sum_area [expr {100.0 * $sum_area / $total_area}] $sum_trees]

# Group the clock tree by the clock it carries
set by_clock [dict create]
foreach inst $cells {
  if {[dict get $kind $inst] ne "clock"} {
    continue
  }
  set name [dict get $name_of $inst]
  if {[string match clkbuf_memory_* $name]} {
    set group "memory clock buffers"
  } elseif {[string match clone_* $name]} {
    set group "copies of clock path cells"
  } elseif {[string match *_tck $name]} {
    set group "TAP clock tree"
  } elseif {[string match *_clk $name]} {
    set group "core clock tree to registers and gates"
  } else {
    set group "core clock subtrees behind clock gates"
  }
  dict set group_of $inst $group
  tally by_clock $group [dict get $area_of $inst]
}
print_table "Clock tree" $by_clock {"core clock tree to registers and gates" "core clock subtrees behind clock gates" \
  "memory clock buffers" "copies of clock path cells" "TAP clock tree"} $total_area

# Tabulate the area by unit
# Synthesized and rebuilt logic goes to its unit, every added cell to its
# kind, and the macros are listed apart.
set by_unit [dict create]
foreach inst $cells {
  if {[dict get $kind $inst] in {mapped swapped resized rebuilt}} {
    set label [unit_of_name [dict get $name_of $inst]]
    if {$label eq "" && [dict exists $unit $inst]} {
      set label [dict get $unit $inst]
    }
    if {$label eq ""} {
      set label "logic that feeds no register"
    }
    dict set group_of $inst $label
  } else {
    set label [dict get $kind_labels [dict get $kind $inst]]
  }
  tally by_unit $label [dict get $area_of $inst]
}
set unit_order [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::by_unit $b] 1] > [lindex [dict get $::by_unit $a] 1] ? 1 : -1}
}}} [dict keys $by_unit]]
print_table "Cell area by unit and kind" $by_unit $unit_order $total_area
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    tally macros [$master getName] [master_area $master]
  }
}
puts "  apart: [join [lmap {name entry} $macros {format "%s %d, %.2f um2" $name {*}$entry}] {; }]"

# Time one corner in the constraints' mode
# SFE_MODE left unset gives the layout's mode, in which hold was repaired.
# Sign-off's extracted wires are read where they are newer than the layout.
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
set mode [expr {[info exists ::env(SFE_MODE)] ? $::env(SFE_MODE) : "layout"}]
set spef [file join $signoff_dir parasitics [dict get {slow SS fast FF} $corner].spef]
if {[file exists $spef] && [file mtime $spef] > [file mtime $def]} {
  read_spef $spef
  puts "breakdown: $corner corner, $mode mode, wires from $spef"
} else {
  estimate_parasitics -placement
  puts "breakdown: $corner corner, $mode mode, wires estimated from placement, as sign-off has no parasitics newer than $def"
}
puts [format "breakdown: worst hold slack %.2f ps" [worst_slack -min]]

# Arrival at a pin in ps, early (min) or late (max), of a rise or fall
proc arrival {pin min_max {edge rise}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  expr {[$path arrival] * 1e12}
}

# Instance and pin of a timing pin name, or the port
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain_name [$inst getName]] $inst
}
proc split_pin {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
    return [list [dict get $::inst_by_name $inst] $pin]
  }
  return [list port $name]
}

# Path group of a hold path from its startpoint and endpoint
proc path_group {start end} {
  lassign [split_pin $end] end_inst end_pin
  lassign [split_pin $start] start_inst start_pin
  if {$end_inst eq "port"} {
    return "registers to output ports"
  }
  set end_master [[$end_inst getMaster] getName]
  if {$end_master eq $::part_master} {
    if {[string match scan_in* $end_pin]} {
      return "lockup latches to partition scan inputs"
    }
    return "top registers to partition inputs"
  }
  if {$end_master eq $::summary_master} {
    return "into the summary SRAMs"
  }
  if {$end_master eq $::align_master} {
    return "into the alignment memories"
  }
  if {[string match scan_lockup_* [plain_name [$end_inst getName]]]} {
    return "scan into lockup latches"
  }
  if {$start_inst eq "port"} {
    return "input ports to registers ([port_group $start_pin])"
  }
  set start_master [[$start_inst getMaster] getName]
  if {$start_master eq $::part_master} {
    return "partition outputs to top registers"
  }
  if {$start_master in [list $::summary_master $::align_master]} {
    return "memory outputs to top registers"
  }
  if {$end_pin eq "SI"} {
    return "scan hops between top registers"
  }
  return "functional paths between top registers"
}

# Insertion delay of a partition's own tree behind its clock pin
# The partition's timing view gives it, early and late, against the slew
# at the pin.
set part_lib [file join $part_views ${part_master}_$corner.lib]
proc clock_tree_delay {min_max slew} {
  set lib $::part_lib
  if {![info exists ::part_lib_text]} {
    set file [open $lib]
    set ::part_lib_text [read $file]
    close $file
  }
  set text $::part_lib_text
  set at [string first {pin("clk")} $text]
  set type [string first "timing_type : ${min_max}_clock_tree_path" $text $at]
  if {$at < 0 || $type < 0 || ![regexp -start $type {values\("([^"]+)"\)} $text -> values] \
    || ![regexp {lu_table_template\(template_12\)[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    fail "no $min_max clock tree path at the clock pin of $lib"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index $i-1]
      set x1 [lindex $index $i]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
# Clock arrival at a clock pin, through a partition's own tree where the
# pin is a partition's
proc clock_arrival {pin min_max} {
  set time [arrival $pin $min_max]
  if {$time ne "" && [[$pin instance] cell] ne "NULL" && [get_name [[$pin instance] cell]] eq $::part_master} {
    set time [expr {$time + [clock_tree_delay $min_max [get_property $pin slew_max]]}]
  }
  return $time
}

# Figures of one hold path, in ps
# The chain delay is what the path's runs of hold buffers add between the
# pin before them and the pin after them. The skew is the late capture
# clock less the early launch clock and less the pessimism of their common
# path, so a positive skew clocks the capture later.
proc path_figures {path_end} {
  set path [$path_end path]
  set pins [$path pins]
  set start_pin [[$path start_path] pin]
  set start_index [lsearch -exact $pins $start_pin]
  set data_pins [lrange $pins 0 $start_index]
  set end_edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
  set chain 0.0
  set buffers 0
  set run_after ""
  set run_first ""
  foreach pin [concat $data_pins NULL] {
    set inst [expr {$pin eq "NULL" ? "NULL" : [$pin instance]}]
    set is_hold [expr {$inst ne "NULL" && [regexp {^(hold|eco_hold_)[0-9]+$} [get_full_name $inst]]}]
    if {$is_hold} {
      if {$run_first eq ""} {
        set run_after $previous
      }
      set run_first $pin
      if {[get_property $pin direction] eq "output"} {
        incr buffers
      }
    } elseif {$run_first ne ""} {
      if {$run_after eq [lindex $pins 0]} {
        set edges [list $end_edge]
      } else {
        set edges {rise fall}
      }
      set added {}
      foreach edge $edges {
        set late [arrival $run_after min $edge]
        set early [arrival $run_first min $edge]
        if {$late ne "" && $early ne ""} {
          lappend added [expr {$late - $early}]
        }
      }
      if {[llength $added]} {
        set chain [expr {$chain + [tcl::mathfunc::min {*}$added]}]
      }
      set run_first ""
    }
    set previous $pin
  }
  set skew ""
  set launch ""
  set capture ""
  set clock_pins [lrange $pins $start_index+1 end]
  set target [$path_end target_clk_path]
  if {[llength $clock_pins] && $target ne "NULL"} {
    set launch_pin [lindex $clock_pins 0]
    set capture_pin [$target pin]
    set launch [clock_arrival $launch_pin min]
    set capture [clock_arrival $capture_pin max]
    set target_pins [$target pins]
    set common ""
    foreach pin $clock_pins {
      if {[lsearch -exact $target_pins $pin] >= 0} {
        set common $pin
        break
      }
    }
    if {$common ne "" && $launch ne "" && $capture ne ""} {
      set pessimism [expr {[arrival $common max] - [arrival $common min]}]
      set skew [expr {$capture - $launch - $pessimism}]
    }
  }
  list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [expr {[$path_end slack] * 1e12}] $buffers $chain $launch $capture $skew
}

# Find the paths that the hold buffers serve
# Every endpoint within 100 ps of its hold check gives its worst path, and
# each hold buffer goes to the worst of these paths through it. A buffer on
# none of them takes the worst path through itself. The timer drops the
# paths it found at its next search, so each is measured when it is taken.
set hold_by_name [dict create]
foreach inst $cells {
  if {[dict get $kind $inst] eq "hold"} {
    dict set hold_by_name [dict get $name_of $inst] $inst
  }
}
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
puts "breakdown: [llength $path_ends] endpoints within 100 ps of their hold check"
set path_of [dict create]
set served {}
proc take_path {path_end} {
  set taken 0
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $::hold_by_name $name] && ![dict exists $::path_of $name]} {
      dict set ::path_of $name [llength $::served]
      set taken 1
    }
  }
  if {$taken} {
    lappend ::served [path_figures $path_end]
  }
}
foreach path_end $path_ends {
  take_path $path_end
}
set alone 0
foreach name [lsort [dict keys $hold_by_name]] {
  if {![dict exists $path_of $name]} {
    take_path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min] 0]
    incr alone
  }
}
if {[dict size $path_of] != [dict size $hold_by_name]} {
  fail "[expr {[dict size $hold_by_name] - [dict size $path_of]}] hold buffers lie on no timed path"
}
puts "breakdown: [dict size $hold_by_name] hold buffers on [llength $served] paths, $alone of them timed through themselves"

# Tabulate the hold buffers by path group
set figures {}
set file [open [file join $out_dir hold_paths.tsv] w]
puts $file "group\tstartpoint\tendpoint\tslack_ps\tbuffers\tchain_ps\tslack_without_ps\tlaunch_clock_ps\tcapture_clock_ps\tskew_ps"
foreach row $served {
  lassign $row start end slack buffers chain launch capture skew
  set group [path_group $start $end]
  lappend figures [list $group {*}$row]
  puts $file [join [list $group $start $end [format %.2f $slack] $buffers [format %.2f $chain] \
    [format %.2f [expr {$slack - $chain}]] {*}[lmap value [list $launch $capture $skew] {expr {$value eq "" ? "" : [format %.2f $value]}}]] \t]
}
close $file
set by_path [dict create]
foreach {name index} $path_of {
  set inst [dict get $hold_by_name $name]
  set group [lindex $figures $index 0]
  dict set group_of $inst $group
  tally by_path $group [dict get $area_of $inst]
}
set path_order [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::by_path $b] 0] > [lindex [dict get $::by_path $a] 0] ? 1 : -1}
}}} [dict keys $by_path]]
print_table "Hold buffers by the paths they serve" $by_path $path_order $total_area

# Judge each group without its hold buffers and without its skew
# A path's slack without its buffers is its slack less their chain delay.
# Its buffers are needed where that misses the layout's hold margin, and
# would not be if the capture clock came no later than the launch clock,
# where the skew added back meets the margin.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  expr {($count % 2) ? [lindex $values [expr {$count / 2}]] : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc number {value} {
  expr {$value eq "" ? "-" : [format %.2f $value]}
}
set buffers_of_path [dict create]
foreach {name index} $path_of {
  dict lappend buffers_of_path $index [dict get $hold_by_name $name]
}
set need_of [dict create]
set needs [dict create]
puts ""
puts "Hold paths at the $corner corner, ps, against the $hold_margin ps margin of the layout"
puts [format "  %-44s %5s %7s %8s %8s %7s %7s %7s %9s %9s %7s" "" "" "" "slack" "slack" skew skew skew \
  "buffers" "buffers" "buffers"]
puts [format "  %-44s %5s %7s %8s %8s %7s %7s %7s %9s %9s %7s" group paths buffers "with" without mean median max \
  "met" "zero skew" needed]
set index 0
foreach row $figures {
  lassign $row group start end slack buffers chain launch capture skew
  set without [expr {$slack - $chain}]
  if {$without >= $hold_margin} {
    set need "met without"
  } elseif {$skew ne "" && $skew > 0 && $without + $skew >= $hold_margin} {
    set need "met at zero skew"
  } else {
    set need "needed"
  }
  foreach inst [dict get $buffers_of_path $index] {
    dict set need_of $inst $need
    tally needs "$group, $need" [dict get $area_of $inst]
  }
  incr index
}
set totals {0 0 0 0 0}
foreach group $path_order {
  set rows [lmap row $figures {expr {[lindex $row 0] eq $group ? $row : [continue]}}]
  set slacks [lmap row $rows {lindex $row 3}]
  set withouts [lmap row $rows {expr {[lindex $row 3] - [lindex $row 5]}}]
  set skews [lmap row $rows {expr {[lindex $row 8] eq "" ? [continue] : [lindex $row 8]}}]
  set counts {}
  foreach need {"met without" "met at zero skew" "needed"} {
    lappend counts [expr {[dict exists $needs "$group, $need"] ? [lindex [dict get $needs "$group, $need"] 0] : 0}]
  }
  set buffers [lindex [dict get $by_path $group] 0]
  puts [format "  %-44s %5d %7d %8.2f %8.2f %7s %7s %7s %9d %9d %7d" $group [llength $rows] $buffers \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$withouts] \
    [number [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / [llength $skews] : ""}]] [number [median $skews]] \
    [number [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]] {*}$counts]
  set totals [lmap total $totals value [list [llength $rows] $buffers {*}$counts] {expr {$total + $value}}]
}
lassign $totals paths buffers met zero needed
puts [format "  %-44s %5d %7d %8s %8s %7s %7s %7s %9d %9d %7d" total $paths $buffers "" "" "" "" "" $met $zero $needed]
set area_by_need [dict create]
dict for {key entry} $needs {
  regexp {, ([^,]+)$} $key -> need
  tally area_by_need $need [lindex $entry 1]
}
puts "  area: [join [lmap {need entry} $area_by_need {format "%s %.2f um2" $need [lindex $entry 1]}] {, }]"

# Count the buffers still needed where every skew is cut to 10 ps
set skew_limit 10.0
set left 0
set left_area 0.0
set index 0
foreach row $figures {
  lassign $row group start end slack buffers chain launch capture skew
  set without [expr {$slack - $chain}]
  set cut [expr {$skew ne "" && $skew > $skew_limit ? $skew - $skew_limit : 0.0}]
  if {$without + $cut < $hold_margin} {
    foreach inst [dict get $buffers_of_path $index] {
      incr left
      set left_area [expr {$left_area + [dict get $area_of $inst]}]
    }
  }
  incr index
}
puts [format "  with every skew cut to %.0f ps, buffers on paths still under the margin: %d, %.2f um2" $skew_limit $left $left_area]

# Time the clock at the registers, the partitions and the memories
set clock_rows [dict create]
proc clock_row {label early late} {
  if {$early eq "" || $late eq ""} {
    return
  }
  if {![dict exists $::clock_rows $label]} {
    dict set ::clock_rows $label [list 0 1e9 0.0 -1e9]
  }
  lassign [dict get $::clock_rows $label] count low sum high
  dict set ::clock_rows $label [list [incr count] [expr {min($low, $early)}] [expr {$sum + ($early + $late) / 2}] [expr {max($high, $late)}]]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name [$inst getName]]
  if {$master eq $part_master} {
    set pin [get_pins $name/clk]
    set early [arrival $pin min]
    set late [arrival $pin max]
    clock_row "partition clock pins" $early $late
    clock_row "partition registers, through the partition's tree" [clock_arrival $pin min] [clock_arrival $pin max]
  } elseif {$master in [list $summary_master $align_master]} {
    foreach pin [get_pins -quiet "$name/clk $name/wclk $name/rclk"] {
      clock_row "memory clock pins" [arrival $pin min] [arrival $pin max]
    }
  } elseif {[dict exists $kind $inst] && [dict get $kind $inst] in {mapped swapped resized lockup}} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/CLK]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    if {[dict get $kind $inst] eq "lockup"} {
      set label "lockup latches"
    } else {
      set driver [net_driver [$clock_iterm getNet]]
      set source [expr {[lindex $driver 0] eq "pin" ? [[lindex $driver 1] getInst] : ""}]
      if {$source ne "" && ([string match ICG* [[$source getMaster] getName]] \
        || ([dict exists $group_of $source] && [dict get $group_of $source] eq "core clock subtrees behind clock gates"))} {
        set label "top registers behind clock gates"
      } else {
        set label "top registers on the core tree"
      }
    }
    clock_row $label [arrival $pin min] [arrival $pin max]
  }
}
puts ""
puts "Core clock arrival at the $corner corner, ps"
puts [format "  %-50s %6s %8s %8s %8s" sinks count earliest mean latest]
foreach label {"top registers on the core tree" "top registers behind clock gates" "lockup latches" \
  "partition clock pins" "partition registers, through the partition's tree" "memory clock pins"} {
  if {[dict exists $clock_rows $label]} {
    lassign [dict get $clock_rows $label] count low sum high
    puts [format "  %-50s %6d %8.2f %8.2f %8.2f" $label $count $low [expr {$sum / $count}] $high]
  }
}

# Write one row per cell
set file [open [file join $out_dir cells.tsv] w]
puts $file "cell\tmaster\tarea_um2\tkind\tgroup\tstage\thold_need"
foreach inst $cells {
  set name [dict get $name_of $inst]
  set first [expr {[dict exists $born $name] ? [dict get $born $name] : "synthesis"}]
  if {[dict get $kind $inst] in {mapped swapped resized}} {
    set first synthesis
  }
  set group [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : ""}]
  set need [expr {[dict exists $need_of $inst] ? [dict get $need_of $inst] : ""}]
  puts $file [join [list $name [[$inst getMaster] getName] [format %.4f [dict get $area_of $inst]] \
    [dict get $kind_labels [dict get $kind $inst]] $group $first $need] \t]
}
close $file
puts ""
puts "breakdown: wrote [file join $out_dir cells.tsv] and [file join $out_dir hold_paths.tsv]"


# Time the hold paths again without their buffers
# Estimated wires stand in for the extracted ones on both sides, since a
# net that loses its buffers has no extracted wire. Each hold buffer's loads
# go back onto its input net, and the buffer goes.
proc endpoint_slack {name} {
  if {[string first / $name] < 0} {
    return [get_property [get_ports $name] slack_min]
  }
  get_property [get_pins $name] slack_min
}
estimate_parasitics -placement
set estimated {}
foreach row $figures {
  lappend estimated [endpoint_slack [lindex $row 2]]
}
foreach inst [dict values $hold_by_name] {
  set input [input_net $inst]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts ""
puts "Hold paths on estimated wires with and without their buffers, ps"
puts [format "  %-48s %6s %9s %9s %9s %9s %9s" group paths "worst" "worst" "margin" "change" "chain"]
puts [format "  %-48s %6s %9s %9s %9s %9s %9s" "" "" with without missed mean mean]
set by_group [dict create]
foreach row $figures with $estimated {
  set group [lindex $row 0]
  set without [endpoint_slack [lindex $row 2]]
  dict lappend by_group $group [list $with $without [lindex $row 5]]
}
foreach group $path_order {
  set rows [dict get $by_group $group]
  set withs [lmap row $rows {lindex $row 0}]
  set withouts [lmap row $rows {lindex $row 1}]
  set missed [llength [lmap value $withouts {expr {$value < $hold_margin ? 1 : [continue]}}]]
  set change [expr {([tcl::mathop::+ {*}$withs] - [tcl::mathop::+ {*}$withouts]) / [llength $rows]}]
  set chain [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / [llength $rows]}]
  puts [format "  %-48s %6d %9.2f %9.2f %9d %9.2f %9.2f" $group [llength $rows] [tcl::mathfunc::min {*}$withs] \
    [tcl::mathfunc::min {*}$withouts] $missed $change $chain]
}
set worst_hop ""
foreach row $figures {
  if {[lindex $row 0] eq "scan hops between top registers" && ($worst_hop eq "" || [endpoint_slack [lindex $row 2]] < [endpoint_slack $worst_hop])} {
    set worst_hop [lindex $row 2]
  }
}
if {$worst_hop ne ""} {
  puts ""
  puts "Worst scan hop without its buffers"
  report_checks -path_delay min -to [get_pins $worst_hop] -format full_clock_expanded -digits 2
}

# Power breakdown of the top

source [file join flow sfe_top setup.tcl]
set signoff_dir [file normalize [flow_env SIGNOFF_OUT [file join $project_dir build signoff sfe_top]]]
set out_dir [flow_env BREAKDOWN_OUT [file join $project_dir build checks power]]

proc fail {message} {
  puts "FAIL  power breakdown: $message"
  exit 1
}
file mkdir $out_dir
suppress_msg 1212

# Names as the netlist writes them, without escapes
proc plain_name {name} {
  string map {\\ {}} $name
}

proc milliwatts {watts} {
  expr {1e3 * $watts}
}

# Take the inputs of sign-off's power run from its own script
# A sign-off folder that was moved or copied keeps its old paths in the
# script, so paths under the old folder are read from the new one.
set power_script [file join $signoff_dir power power.tcl]
if {![file exists $power_script]} {
  fail "no power script $power_script"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set file [open $power_script]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
    $reader eval $line
  }
}
close $file
foreach key {libs odb spef annotate here} {
  if {![$reader eval [list info exists ::so::$key]]} {
    fail "$power_script sets no ::so::$key"
  }
  set power_input($key) [$reader eval [list set ::so::$key]]
}
interp delete $reader
set old_dir [file dirname $power_input(here)]
proc moved {path} {
  if {$::old_dir ne $::signoff_dir && [string first $::old_dir/ $path] == 0} {
    return $::signoff_dir[string range $path [string length $::old_dir] end]
  }
  return $path
}
set libs [lmap lib $power_input(libs) {moved $lib}]
set odb_file [moved $power_input(odb)]
set spef_file [moved $power_input(spef)]
set activity_file [moved $power_input(annotate)]
set ports_file [file join $signoff_dir power ports.sdc]
set sign_off_table [file join $signoff_dir power instances.tsv]
set unannotated_file [file join $signoff_dir power unannotated.txt]
foreach path [list {*}$libs $odb_file $activity_file $ports_file $sign_off_table $unannotated_file] {
  if {![file exists $path]} {
    fail "no $path"
  }
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "no $spef_file"
}
puts "power breakdown: inputs of $power_script"

# Read the sign-off figures and the partition's own run
set netlists [flow_env NETLIST [file join $project_dir build syn top net synth.v]]
set config [flow_env SIGNOFF_CONFIG [file join $project_dir signoff sfe_top.toml]]
set part_report [flow_env PART_REPORT [file join [file dirname $signoff_dir] $part_master report.json]]
set macro_names {}
set file [open $sign_off_table]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master
  if {[regexp "^($part_master|$summary_master|$align_master)\$" $master]} {
    lappend macro_names $name
  }
}
close $file
set helper [file join $project_dir checks power_breakdown.py]
if {[catch {exec python3 $helper signoff $signoff_dir $config $part_report {*}$macro_names} figures]} {
  fail "[file tail $helper] stopped: [lindex [split $figures \n] 0]"
}
set power_mw [dict get $figures power_mw]
set macro_mw [dict get $figures macro_mw]
set part_figures [dict get $figures part]
puts "power breakdown: sign-off reads $power_mw mW over [join [dict get $figures window_ns] { to }] ns"

# Read the libraries, layout, parasitics and activity as sign-off did
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
if {$spef_file ne ""} {
  set file [open $spef_file]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
# The activity script keeps its figures in ::so::activity
namespace eval ::so {}
source $activity_file
puts "power breakdown: read $odb_file, [file tail $spef_file] and $activity_file"

# Count the pins without activity, which sign-off lists
set file [open $unannotated_file]
set listed [llength [split [string trim [read $file]] \n]]
close $file
if {[file size $unannotated_file] == 0} {
  set listed 0
}
set left 0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr left
    }
  }
}
if {$left != $listed} {
  fail "$left pins have no activity from $activity_file, where sign-off listed $listed"
}
puts "power breakdown: $left pins without activity, as in sign-off's list"

# Compute each instance's power
proc instance_watts {inst} {
  sta::instance_power $inst $::scene
}
set instances {}
foreach inst [sta::network_leaf_instances] {
  set name [plain_name [get_full_name $inst]]
  set sta_inst($name) $inst
  set watts($name) [instance_watts $inst]
  set cell_of($name) [get_property $inst ref_name]
  lappend instances $name
}
puts "power breakdown: power of [llength $instances] instances"

# Hold every row of sign-off's table to the power computed here
proc same_watts {a b} {
  expr {abs($a - $b) <= 1e-15 + 1e-6 * abs($b)}
}
set file [open $sign_off_table]
gets $file
set rows 0
set unmatched {}
while {[gets $file line] >= 0} {
  incr rows
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {[llength $fields] != 6 || ![info exists watts($name)] || $cell_of($name) ne [lindex $fields 1]} {
    lappend unmatched $name
    continue
  }
  foreach ours $watts($name) theirs [lrange $fields 2 5] {
    if {![string is double -strict $theirs] || ![same_watts $ours $theirs]} {
      lappend unmatched $name
      break
    }
  }
}
close $file
if {[llength $unmatched]} {
  fail "[llength $unmatched] of $rows rows of $sign_off_table do not match, first [lrange $unmatched 0 2]"
}
if {$rows != [llength $instances]} {
  fail "$sign_off_table has $rows rows for [llength $instances] instances"
}
puts "power breakdown: all $rows rows of sign-off's instances.tsv match"

# Read the synthesized cells
set synthesized [dict create]
foreach netlist $netlists {
  if {![file exists $netlist]} {
    fail "no synthesized netlist $netlist"
  }
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+(\S+)\s+\($} $line -> master name]} {
      set name [plain_name $name]
      if {![dict exists $synthesized $name]} {
        dict set synthesized $name $master
      }
    }
  }
  close $file
  puts "power breakdown: read $netlist"
}
if {[dict size $synthesized] == 0} {
  fail "no standard cell in $netlists"
}

# Find the stage that saved each added cell first
set stage_defs [flow_env STAGE_DEFS none]
set born [dict create]
set stages {}
if {$stage_defs ne "none"} {
  foreach path $stage_defs {
    if {![file exists $path]} {
      fail "no stage $path"
    }
    set stage [file rootname [file tail $path]]
    if {$stage in $stages} {
      set stage [file tail [file dirname $path]]/$stage
    }
    lappend stages $stage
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
        set name [plain_name $name]
        if {![dict exists $born $name]} {
          dict set born $name $stage
        }
      }
    }
    close $file
    puts "power breakdown: read the cells of $path"
  }
}

# Sort the cells by what made them
# The names follow the cell breakdown's rules. The functional ECO adds
# eco_N for its logic and eco_output_ for its port buffer, and the place
# stage spare_ for the spare cells and their tie cells.
set block [ord::get_db_block]
set added_kinds {
  {^spare_} spare
  {^(hold|eco_hold_)[0-9]+$} hold
  {^clkbuf_} clock
  {^clone_} clock
  {^scan_lockup_[0-9]+$} lockup
  {^(input|output)[0-9]+$} port
  {^eco_(input|output)_} port
  {^(rebuffer|load_slew|max_length)[0-9]+$} repair
  {^remap[0-9]+$} rebuilt
  {^eco_[0-9]+$} rebuilt
}
proc scan_twin {master} {
  regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} twin
  return $twin
}
set cells {}
set kind [dict create]
set name_of [dict create]
set inst_of [dict create]
set unknown {}
set macros {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name [$inst getName]]
  dict set inst_of $name $inst
  if {![info exists watts($name)]} {
    fail "$name of the layout has no power"
  }
  if {[$master isBlock]} {
    if {$master_name ni [list $part_master $summary_master $align_master]} {
      lappend unknown "$name ($master_name)"
    }
    lappend macros $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    lappend physical $name
    continue
  }
  dict set name_of $inst $name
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
if {[llength $instances] != [llength $cells] + [llength $macros] + [llength $physical]} {
  fail "[llength $instances] instances have power, but the layout holds [expr {[llength $cells] + [llength $macros] + [llength $physical]}]"
}
puts "power breakdown: [llength $cells] cells of the top's own, [llength $macros] partitions and memories, [llength $physical] taps and fillers"

# Sort the sequential cells
# Every cell with a clock pin must be a register, a latch or a clock gate.
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}
set registers {}
set gates {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  set sequential [expr {[clock_pin $inst] ne "NULL"}]
  if {[string match ICG* $master_name]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && $sequential} {
    lappend registers $inst
  } elseif {$sequential} {
    fail "[dict get $name_of $inst] ($master_name) has a clock pin but is no register, latch or clock gate"
  }
}
puts "power breakdown: [llength $registers] registers and latches, [llength $gates] clock gates"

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

# Trace each clock pin back to its clock gate or port
# Every buffer and inverter on the way belongs to the clock network.
set on_clock_path [dict create]
proc clock_source {net} {
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  set driver [net_driver $net]
  set result [list [lindex $driver 0] ""]
  if {[lindex $driver 0] eq "port"} {
    set result $driver
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master_name [[$inst getMaster] getName]
    set name [dict get $::name_of $inst]
    if {[string match ICG* $master_name]} {
      clock_source [[clock_pin $inst] getNet]
      set result [list gate $name]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      dict set ::on_clock_path $inst 1
      set result [clock_source [input_net $inst]]
    } else {
      set result [list cell $name]
    }
  }
  set ::source_of($net) $result
  return $result
}
set gate_of [dict create]
foreach inst [concat $registers $gates] {
  set source [clock_source [[clock_pin $inst] getNet]]
  dict set gate_of $inst $source
  if {[lindex $source 0] ni {gate port}} {
    fail "the clock of [dict get $name_of $inst] comes from [lindex $source 1], neither a clock gate nor a port"
  }
}
set clock_kinds [dict create]
dict for {inst flag} $on_clock_path {
  dict incr clock_kinds [dict get $kind $inst]
}
foreach inst $cells {
  if {[dict get $kind $inst] eq "clock" && ![dict exists $on_clock_path $inst]} {
    dict set on_clock_path $inst 1
    dict incr clock_kinds clock
  }
}
puts "power breakdown: [dict size $on_clock_path] buffers and inverters on clock paths ([join [lmap {label count} $clock_kinds {string cat "$label $count"}] {, }])"

# Units of the synthesized logic, as in the cell breakdown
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
proc is_through {inst} {
  expr {[dict exists $::kind $inst] && [dict get $::kind $inst] in {hold port repair}}
}

# Give each unnamed logic cell the unit of the nearest named cell it feeds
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
    && [regexp {^(_[0-9]+_|remap[0-9]+|eco_[0-9]+)$} [dict get $::name_of $inst]]}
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

# Net group of a tree from its root and loads, as in the cell breakdown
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

# Group the port, repair and hold buffers by the nets they serve
# A port or repair buffer takes the group of its whole tree, as in the cell
# breakdown. A hold buffer takes the group of the loads below it, because
# it pads one branch of a tree, such as a scan hop beside the functional
# loads of the same register output.
set net_group [dict create]
set tree_of_root [dict create]
foreach inst $cells {
  if {![is_through $inst]} {
    continue
  }
  set root [tree_root $inst]
  if {[dict get $kind $inst] eq "hold"} {
    dict set net_group $inst [tree_group $root [tree_loads [output_net $inst]]]
    continue
  }
  set key [lindex $root 0]:[lindex $root 1]
  if {![dict exists $tree_of_root $key]} {
    if {[lindex $root 0] eq "pin"} {
      set loads [tree_loads [[lindex $root 1] getNet]]
    } elseif {[lindex $root 0] eq "port"} {
      set loads [tree_loads [[$block findBTerm [lindex $root 1]] getNet]]
    } else {
      set loads [tree_loads [output_net $inst]]
    }
    dict set tree_of_root $key [tree_group $root $loads]
  }
  dict set net_group $inst [dict get $tree_of_root $key]
}
puts "power breakdown: [dict size $net_group] port, repair and hold buffers, [dict size $tree_of_root] trees of port and repair buffers"

# Power of the registers' clock pins
# A second pass gives every pin of each register but its clock pin no
# transitions, keeping each pin's duty, so that only the power that the
# clock edges cause is left: the clock pin's own internal power under the
# state conditions that the duties weight. Output and data power goes to
# the register row.
set zeroed 0
foreach inst $registers {
  foreach pin [get_pins -of_objects $sta_inst([dict get $name_of $inst])] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
    incr zeroed
  }
}
set changed {}
set above {}
foreach name $instances {
  set second($name) [instance_watts $sta_inst($name)]
}
set register_names [dict create]
foreach inst $registers {
  dict set register_names [dict get $name_of $inst] 1
}

# Plant a bad register for the check's own test
# BREAKDOWN_PLANT names a register and a percentage, and the second pass
# then reads that register's clock part as that much over its internal
# power, which the 2% bound below must refuse.
set planted [flow_env BREAKDOWN_PLANT none]
if {$planted ne "none"} {
  lassign [split $planted :] planted_name planted_percent
  if {![dict exists $register_names $planted_name] || ![string is double -strict $planted_percent]} {
    fail "BREAKDOWN_PLANT=$planted names no register and percentage"
  }
  lassign $watts($planted_name) internal switching leakage
  set second($planted_name) [lreplace $second($planted_name) 0 0 [expr {$internal * (1 + $planted_percent / 100.0)}]]
  puts "power breakdown: planted $planted_name with its clock part $planted_percent% over its internal power"
}
foreach name $instances {
  lassign $watts($name) internal switching leakage
  lassign $second($name) clock_internal clock_switching clock_leakage
  if {![dict exists $register_names $name]} {
    if {$second($name) ne $watts($name)} {
      lappend changed $name
    }
    continue
  }
  if {![same_watts $clock_leakage $leakage]} {
    lappend changed $name
  }
  # A register whose data moves can spend a little less internal energy than
  # with its data still, where its Liberty tables give the moving states less
  # clock energy. Up to 2% of its internal power is taken as that.
  if {$clock_internal > $internal * (1 + 1e-9) + 1e-18} {
    lappend above [list $name [expr {$clock_internal - $internal}] $internal]
    if {$clock_internal > $internal * 1.02 + 1e-18} {
      lappend changed $name
    }
  }
  set clock_part($name) $clock_internal
}
if {[llength $changed]} {
  fail "the second pass changed [llength $changed] cells that it should not have, first [lrange $changed 0 2]"
}
if {[llength $above]} {
  set excess 0.0
  foreach entry $above {
    set excess [expr {$excess + [lindex $entry 1]}]
  }
  puts [format "power breakdown: %d registers spend more with their data still, %.3g W in all, each within 2%% of its internal power" \
    [llength $above] $excess]
}

puts "power breakdown: second pass with $zeroed data and output pins of [llength $registers] registers still, every other cell unchanged"

# Hold the clock part of every register to its Liberty tables
# The helper takes the mean of the clock pin's rise and fall energy at the
# pin's slews, weights each state condition by its chance under the pins'
# duties, and multiplies by the clock pin's transitions per second.
set requests [file join $out_dir clock_pin_requests.tsv]
set file [open $requests w]
puts $file "register\tcell\tpin\tdensity\trise_slew_s\tfall_slew_s\tduties"
foreach inst $registers {
  set name [dict get $name_of $inst]
  set duties {}
  foreach pin [get_pins -of_objects $sta_inst($name)] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      lappend duties $port=[lindex $::so::activity($key) 1]
    }
    if {$port eq "CLK"} {
      set clock $pin
    }
  }
  set density [lindex $::so::activity($name.CLK) 0]
  set rise [expr {1e-9 * [get_property $clock slew_max_rise]}]
  set fall [expr {1e-9 * [get_property $clock slew_max_fall]}]
  puts $file [join [list $name $cell_of($name) CLK $density $rise $fall [join $duties ,]] \t]
}
close $file
if {[catch {exec python3 $helper clock-pins $requests {*}$libs} liberty]} {
  fail "[file tail $helper] stopped: [lindex [split $liberty \n] 0]"
}
set liberty_worst 0.0
set liberty_count 0
foreach line [split $liberty \n] {
  lassign [split $line \t] name expected
  set ours $clock_part($name)
  set gap [expr {abs($ours - $expected) / max($expected, 1e-12)}]
  if {$gap > $liberty_worst} {
    set liberty_worst $gap
    set liberty_name $name
  }
  incr liberty_count
}
if {$liberty_count != [llength $registers]} {
  fail "the Liberty tables gave $liberty_count of [llength $registers] registers"
}
if {$liberty_worst > 1e-3} {
  fail "the clock part of $liberty_name is [expr {100 * $liberty_worst}]% off its Liberty tables"
}
puts [format "power breakdown: the clock part of every register is within %.4f%% of its Liberty tables" [expr {100 * $liberty_worst}]]

# Sort every instance into a group
# The clock network takes the clock tree, the clock gates and the clock
# part of every register. Memories add the figure that sign-off adds to
# their Liberty power, and partitions count with their own run's power.
set logic_units [dict create]
proc add_row {group name internal switching leakage {added 0.0}} {
  if {![dict exists $::rows $group]} {
    dict set ::rows $group {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $::rows $group] count sum_internal sum_switching sum_leakage sum_added
  if {$name ne ""} {
    incr count
  }
  dict set ::rows $group [list $count [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_added + $added}]]
}
set rows [dict create]
set group_of [dict create]
set kind_labels {
  spare "spare cells"
  port "port buffers"
  repair "repair buffers"
  hold "hold buffers"
  tie "tie cell copies"
}
foreach inst $cells {
  set name [dict get $name_of $inst]
  lassign $watts($name) internal switching leakage
  set label [dict get $kind $inst]
  if {$inst in $gates} {
    set group "clock gates"
  } elseif {[dict exists $register_names $name]} {
    add_row "register clock pins" "" $clock_part($name) 0.0 0.0
    set internal [expr {$internal - $clock_part($name)}]
    set group registers
  } elseif {[dict exists $on_clock_path $inst]} {
    set group "clock tree buffers and inverters"
  } elseif {[dict exists $kind_labels $label]} {
    set group [dict get $kind_labels $label]
  } else {
    set group [unit_of_name $name]
    if {$group eq "" && [dict exists $unit $inst]} {
      set group [dict get $unit $inst]
    }
    if {$group eq ""} {
      set group "logic that feeds no register"
    } elseif {![string match "logic *" $group]} {
      set group "logic of $group"
    }
    dict set logic_units $group 1
  }
  dict set group_of $name $group
  add_row $group $name $internal $switching $leakage
}
set register_count [dict size $register_names]
dict set rows "register clock pins" [lreplace [dict get $rows "register clock pins"] 0 0 $register_count]
set part_added [expr {[dict get $part_figures power_mw] - [dict get $part_figures internal_power_mw] \
  - [dict get $part_figures switching_power_mw] - [dict get $part_figures leakage_power_mw]}]
set drop_watts [dict get $figures drop_watts]
foreach name $macros {
  set master $cell_of($name)
  lassign $watts($name) internal switching leakage total
  if {$master eq $part_master} {
    set group "partitions, own runs"
    set internal [expr {1e-3 * [dict get $part_figures internal_power_mw]}]
    set switching [expr {1e-3 * [dict get $part_figures switching_power_mw]}]
    set leakage [expr {1e-3 * [dict get $part_figures leakage_power_mw]}]
    set added [expr {1e-3 * $part_added}]
  } else {
    if {![dict exists $macro_mw $master]} {
      fail "the sign-off configuration $config gives no macro_mw for $master"
    }
    set group "memories, $master"
    set added [expr {1e-3 * [dict get $macro_mw $master]}]
  }
  set counted [expr {$internal + $switching + $leakage + $added}]
  if {$drop_watts ne "none"} {
    if {![dict exists $drop_watts $name] || ![same_watts $counted [dict get $drop_watts $name]]} {
      fail "$name counts [milliwatts $counted] mW here, but sign-off's drop analysis gave it [expr {[dict exists $drop_watts $name] ? [milliwatts [dict get $drop_watts $name]] : {nothing}}]"
    }
  }
  dict set group_of $name $group
  add_row $group $name $internal $switching $leakage $added
}
foreach name $physical {
  lassign $watts($name) internal switching leakage
  dict set group_of $name "taps and fillers"
  add_row "taps and fillers" $name $internal $switching $leakage
}
if {$drop_watts eq "none"} {
  puts "power breakdown: no drop analysis in $signoff_dir to hold the macros' figures to"
} else {
  puts "power breakdown: every partition and memory counts what sign-off's drop analysis gave it"
}

# Print the power by group
set order [list "clock tree buffers and inverters" "clock gates" "register clock pins" registers]
foreach group [lsort -command {apply {{a b} {
  lassign [dict get $::rows $a] ca ia sa la
  lassign [dict get $::rows $b] cb ib sb lb
  expr {$ib + $sb + $lb > $ia + $sa + $la ? 1 : -1}
}}} [dict keys $logic_units]] {
  lappend order $group
}
lappend order "port buffers" "repair buffers" "hold buffers" "tie cell copies" "taps and fillers"
foreach group [lsort [dict keys $rows]] {
  if {[string match "memories, *" $group]} {
    lappend order $group
  }
}
lappend order "partitions, own runs"
foreach group [dict keys $rows] {
  if {$group ni $order} {
    fail "group $group has no place in the table"
  }
}
set sum {0 0.0 0.0 0.0 0.0}
foreach group $order {
  if {![dict exists $rows $group]} {
    continue
  }
  set sum [lmap a $sum b [dict get $rows $group] {expr {$a + $b}}]
}
lassign $sum count_sum internal_sum switching_sum leakage_sum added_sum
set total_mw [milliwatts [expr {$internal_sum + $switching_sum + $leakage_sum + $added_sum}]]
set table [open [file join $out_dir groups.tsv] w]
puts $table "group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw\tshare_pct"
puts ""
puts [format "  %-40s %7s %9s %9s %9s %9s %9s %7s" group cells internal switching leakage added "total mW" share]
foreach group [concat $order total] {
  if {$group eq "total"} {
    set row $sum
  } elseif {[dict exists $rows $group]} {
    set row [dict get $rows $group]
  } else {
    continue
  }
  lassign $row count internal switching leakage added
  set total [expr {$internal + $switching + $leakage + $added}]
  set values [lmap value [list $internal $switching $leakage $added $total] {milliwatts $value}]
  set share [expr {100.0 * [lindex $values end] / $total_mw}]
  puts [format "  %-40s %7d %9.4f %9.4f %9.4f %9.4f %9.4f %6.2f%%" $group $count {*}$values $share]
  puts $table [join [list $group $count {*}[lmap value $values {format %.6f $value}] [format %.3f $share]] \t]
}
close $table
proc row_mw {group} {
  lassign [dict get $::rows $group] count internal switching leakage added
  milliwatts [expr {$internal + $switching + $leakage + $added}]
}
set clock_mw [expr {[row_mw "clock tree buffers and inverters"] + [row_mw "clock gates"] + [row_mw "register clock pins"]}]
puts [format "  clock network (tree, gates and register clock pins): %.4f mW" $clock_mw]

# Hold the total to sign-off's
set difference [expr {abs($total_mw - $power_mw) / $power_mw}]
if {$difference > 0.001} {
  fail [format "the groups add up to %.4f mW, sign-off reads %.4f mW (%.3f%% apart, at most 0.1%%)" $total_mw $power_mw [expr {100 * $difference}]]
}
puts [format "power breakdown: the groups add up to %.4f mW against sign-off's %.4f mW (%.5f%% apart)" $total_mw $power_mw [expr {100 * $difference}]]

# Write every instance
set file [open [file join $out_dir cells.tsv] w]
puts $file "instance\tcell\tkind\tgroup\tnet_group\tstage\tinternal_w\tclock_pin_w\tswitching_w\tleakage_w\ttotal_w"
foreach name $instances {
  set inst [dict get $inst_of $name]
  set label [expr {[dict exists $kind $inst] ? [dict get $kind $inst] : ""}]
  set group [expr {[dict exists $net_group $inst] ? [dict get $net_group $inst] : ""}]
  set first [expr {[dict exists $born $name] ? [dict get $born $name] : ""}]
  set clock [expr {[info exists clock_part($name)] ? $clock_part($name) : 0.0}]
  lassign $watts($name) internal switching leakage total
  puts $file [join [list $name $cell_of($name) $label [dict get $group_of $name] $group $first $internal $clock $switching $leakage $total] \t]
}
close $file
puts "power breakdown: wrote [file join $out_dir groups.tsv] and [file join $out_dir cells.tsv]"

# Tabulate one group of cells by a key
proc power_table {title keys_of order} {
  set table [dict create]
  dict for {inst key} $keys_of {
    lassign $::watts([dict get $::name_of $inst]) internal switching leakage
    if {![dict exists $table $key]} {
      dict set table $key {0 0.0 0.0 0.0}
    }
    lassign [dict get $table $key] count sum_internal sum_switching sum_leakage
    dict set table $key [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}]]
  }
  if {$order eq ""} {
    set order [lsort -command {apply {{a b} {
      upvar 1 table table
      expr {[tcl::mathop::+ {*}[lrange [dict get $table $b] 1 3]] > [tcl::mathop::+ {*}[lrange [dict get $table $a] 1 3]] ? 1 : -1}
    }}} [dict keys $table]]
  }
  puts ""
  puts $title
  puts [format "  %-48s %7s %9s %9s %9s %9s" group cells internal switching leakage "total mW"]
  foreach key $order {
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] count internal switching leakage
      set values [lmap value [list $internal $switching $leakage [expr {$internal + $switching + $leakage}]] {milliwatts $value}]
      puts [format "  %-48s %7d %9.4f %9.4f %9.4f %9.4f" $key $count {*}$values]
    }
  }
}

# Cells by kind, and added cells by the stage that saved them first
set kind_names {
  mapped "synthesized, as mapped"
  swapped "synthesized, swapped for its scan flop"
  resized "synthesized, resized"
  rebuilt "logic rebuilt by setup repair or the ECO"
  port "port buffers"
  repair "repair buffers"
  clock "clock tree"
  hold "hold buffers"
  lockup "lockup latches"
  tie "tie cell copies"
}
set by_kind [dict create]
set by_stage [dict create]
foreach inst $cells {
  set label [dict get $kind_names [dict get $kind $inst]]
  dict set by_kind $inst $label
  set name [dict get $name_of $inst]
  if {[dict get $kind $inst] ni {mapped swapped resized} && [dict exists $born $name]} {
    if {[dict get $kind $inst] eq "repair"} {
      append label " [regsub {[0-9]+$} $name {}]"
    }
    dict set by_stage $inst "$label, [dict get $born $name]"
  }
}
power_table "Cells by kind (whole cells, clock pins included)" $by_kind [dict values $kind_names]
if {[llength $stages]} {
  power_table "Added cells by the stage that saved them first" $by_stage ""
}

# Buffers by the nets they serve
set by_net [dict create]
dict for {inst group} $net_group {
  dict set by_net $inst "[dict get $kind $inst]: $group"
}
power_table "Port, repair and hold buffers by the nets they serve" $by_net ""

# Registers clocked without need
# A register on a free-running clock whose data input never or rarely
# changes spends its clock pin power on edges that change nothing, and only
# a clock gate in the RTL saves it. The data input is D, because scan
# enable is low throughout the workload. Lockup latches belong to the scan
# chains and stay out.
set rare_share [flow_env RARE_SHARE 0.01]
proc activity_of {name pin} {
  set key $name.$pin
  if {![info exists ::so::activity($key)]} {
    fail "no activity for $name/$pin"
  }
  lindex $::so::activity($key) 0
}
set gated {0 0.0}
set free {0 0.0}
set families [dict create]
set classes [dict create never {0 0.0} rarely {0 0.0}]
set output_moves 0
foreach inst $registers {
  set name [dict get $name_of $inst]
  if {[dict get $kind $inst] eq "lockup"} {
    continue
  }
  set clock $clock_part($name)
  if {[lindex [dict get $gate_of $inst] 0] eq "gate"} {
    set gated [list [expr {[lindex $gated 0] + 1}] [expr {[lindex $gated 1] + $clock}]]
    continue
  }
  set free [list [expr {[lindex $free 0] + 1}] [expr {[lindex $free 1] + $clock}]]
  set cycles [expr {[activity_of $name CLK] / 2.0}]
  if {$cycles == 0} {
    continue
  }
  set share [expr {[activity_of $name D] / $cycles}]
  if {$share == 0} {
    set class never
    if {[activity_of $name QN] != 0} {
      incr output_moves
    }
  } elseif {$share <= $rare_share} {
    set class rarely
  } else {
    continue
  }
  lassign [dict get $classes $class] count sum
  dict set classes $class [list [incr count] [expr {$sum + $clock}]]
  regsub {\$_[A-Za-z0-9_]+$} $name {} family
  regsub -all {\[[0-9]+\]} $family {[*]} family
  set label [unit_of_name $name]
  lassign [expr {[dict exists $families $family] ? [dict get $families $family] : [list $label 0 0 0.0 0.0]}] label never rarely sum most
  if {$class eq "never"} {
    incr never
  } else {
    incr rarely
  }
  dict set families $family [list $label $never $rarely [expr {$sum + $clock}] [expr {max($most, $share)}]]
}
set file [open [file join $out_dir clock_gating.tsv] w]
puts $file "registers\tunit\tnever\trarely\tclock_pin_mw\tmost_data_share"
set family_order [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::families $b] 3] > [lindex [dict get $::families $a] 3] ? 1 : -1}
}}} [dict keys $families]]
foreach family $family_order {
  lassign [dict get $families $family] label never rarely sum most
  puts $file [join [list $family $label $never $rarely [format %.6f [milliwatts $sum]] [format %.5f $most]] \t]
}
close $file
lassign [dict get $classes never] never_count never_sum
lassign [dict get $classes rarely] rarely_count rarely_sum
puts ""
puts "Registers clocked without need"
puts [format "  behind a clock gate: %d registers, clock pins %.4f mW" {*}[lreplace $gated 1 1 [milliwatts [lindex $gated 1]]]]
puts [format "  on a free-running clock: %d registers, clock pins %.4f mW" {*}[lreplace $free 1 1 [milliwatts [lindex $free 1]]]]
puts [format "    data never changes in the window: %d registers, clock pins %.4f mW (%d of them with a moving output)" $never_count [milliwatts $never_sum] $output_moves]
puts [format "    data changes in at most %.1f%% of the cycles: %d registers, clock pins %.4f mW" [expr {100 * $rare_share}] $rarely_count [milliwatts $rarely_sum]]
lassign [dict get $rows "clock gates"] gate_count gate_internal gate_switching gate_leakage
puts [format "  a clock gate of the top takes %.5f mW on average" [expr {[milliwatts [expr {$gate_internal + $gate_switching + $gate_leakage}]] / max(1, $gate_count)}]]
puts [format "  %-48s %-28s %6s %6s %9s" registers unit never rarely "clock mW"]
foreach family [lrange $family_order 0 14] {
  lassign [dict get $families $family] label never rarely sum most
  puts [format "  %-48s %-28s %6d %6d %9.4f" $family $label $never $rarely [milliwatts $sum]]
}
puts "power breakdown: wrote [file join $out_dir clock_gating.tsv]"

# Memory clock edges without an enable
# The memories' Liberty charges the energy of every clock edge, enabled or
# not, so a clock gate on each memory clock would leave only the enabled
# cycles. Two more passes stop the memory clocks to find that energy, the
# first clock of every memory and then the second, because each change of
# activity costs a pass over the whole design.
set memory_clocks [dict create $summary_master {clk ce_in} $align_master {rclk ren_in wclk wen_in}]
set memory_names {}
foreach name $macros {
  if {$cell_of($name) ne $part_master} {
    lappend memory_names $name
  }
}
set before [dict create]
foreach name $memory_names {
  dict set before $name [lindex $watts($name) 0]
}
set clock_rows {}
foreach round {0 1} {
  set stopped {}
  foreach name $memory_names {
    set clock [lindex [dict get $memory_clocks $cell_of($name)] [expr {2 * $round}]]
    if {$clock eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $sta_inst($name)] {
      if {[get_property $pin lib_pin_name] eq $clock} {
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name.$clock) 1]
        lappend stopped $name
        break
      }
    }
  }
  foreach name $stopped {
    set pairs [dict get $memory_clocks $cell_of($name)]
    lassign [lrange $pairs [expr {2 * $round}] [expr {2 * $round + 1}]] clock enable
    set after [lindex [instance_watts $sta_inst($name)] 0]
    lappend clock_rows [list $name $clock $enable [expr {[dict get $before $name] - $after}]]
    dict set before $name $after
  }
}
puts ""
puts "Memory clocks"
puts [format "  %-44s %-6s %8s %10s %12s" memory clock enabled "clock mW" "idle edges mW"]
set idle_sum 0.0
set clock_sum 0.0
foreach row [lsort -index 0 $clock_rows] {
  lassign $row name clock enable clock_watts
  set enabled [lindex $::so::activity($name.$enable) 1]
  set idle [expr {$clock_watts * (1 - $enabled)}]
  set idle_sum [expr {$idle_sum + $idle}]
  set clock_sum [expr {$clock_sum + $clock_watts}]
  puts [format "  %-44s %-6s %7.2f%% %10.4f %12.4f" $name $clock [expr {100 * $enabled}] [milliwatts $clock_watts] [milliwatts $idle]]
}
puts [format "  memory clock pins %.4f mW, of which edges in cycles without an enable %.4f mW" [milliwatts $clock_sum] [milliwatts $idle_sum]]
puts "power breakdown: PASS"

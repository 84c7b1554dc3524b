# Cell targets of a level

# Counts the SLVT cells and measures the area of the hold buffers in the
# database of one layout stage.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level ni {sfe_part sfe_top}} {
  puts "FAIL  setup: CHECK_LEVEL must be sfe_part or sfe_top, not '$level'"
  exit 1
}
if {[catch {
  source [file join flow $level setup.tcl]
  set stage [flow_env CHECK_STAGE]
  if {![file exists [file join $results_dir $stage.odb]]} {
    error "no database [file join $results_dir $stage.odb]"
  }
  read_db [file join $results_dir $stage.odb]
} message]} {
  puts "FAIL  setup: the $level database could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cells: $level $stage, [file join $results_dir $stage.odb]"

# Sort the standard cells by threshold flavor and find the hold buffers
# Hold repair in the router names each buffer it adds hold followed by a
# number, and the ECO's hold fix names its own eco_hold_ and a number, so a
# buffer or delay cell of either name is counted as one. Taps, fillers and
# decaps are not counted as cells, and spare cells (spare_) are counted
# apart.
set cells 0
set spares {}
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict set unknown $name 1
    continue
  }
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavor eq "SL"} {
    incr slvt
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^(hold|eco_hold_)[0-9]+$} $leaf] && [regexp {^(BUF|HB)} $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {[dict size $unknown] > 0} {
  puts "FAIL  setup: cells of no known flavor: [join [dict keys $unknown] {, }]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL  setup: no standard cell in the $level database"
  exit 1
}

# Read the spares that a metal-only revision takes
# Its list names each spare with its master and its role, and exactly these
# are judged as used: each must exist, be a spare of that master and drive
# a load. CHECK_USED_SPARES names the list of a revised layout; a base-layer
# layout, such as release 1.6's, uses none.
set used_list [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : "none"}]
set used_spares [dict create]
set spare_faults {}
if {[info exists ::env(CHECK_USED_SPARES)] && $used_list ne "none" && ![file exists $used_list]} {
  lappend spare_faults "no list of used spares $used_list"
}
if {$used_list ne "none" && [file exists $used_list]} {
  set file [open $used_list]
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields name master role
    if {[llength $fields] != 3 || $name eq "" || $master eq ""} {
      lappend spare_faults "$used_list line $line_number is not instance, master and role"
      continue
    }
    if {[dict exists $used_spares $name]} {
      lappend spare_faults "$name is listed twice in $used_list"
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend spare_faults "$name of $used_list is not in the database"
    } elseif {$inst ni $spares || [string match TIE* [[$inst getMaster] getName]]} {
      lappend spare_faults "$name of $used_list is not a spare cell"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend spare_faults "$name is a [[$inst getMaster] getName], not the listed $master"
    }
    dict set used_spares $name $role
  }
  close $file
  puts "spares used: [dict size $used_spares] listed in $used_list"
}

# Check the spare cells
# Each spare that is not listed as used must be dont_touch, with its inputs
# on its own group's tie cells, but for a flop's clock pin, which stands on
# the core clock, and with no load on its outputs. The flops are set
# dont_touch only once the tree is built.
set spare_cells 0
set spare_ties 0
set spare_area 0.0
set spare_kinds [dict create]
set used_cells 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # Each spare but the tie cells is named by its cell, spare_GROUP_CELL_N
  if {![string match TIE* $master] && ![regexp "^spare_\\d+_[string map {_ASAP7_75t_R {} _ASAP7_75t_L {} _ASAP7_75t_SL {}} $master]_\\d+\$" $name]} {
    lappend spare_faults "$name is a $master, but its name does not give that cell"
  }
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
  set used [dict exists $used_spares $name]
  if {[string match TIE* $master]} {
    incr spare_ties
    if {![$inst isDoNotTouch]} {
      lappend spare_faults "$name is not dont_touch"
    }
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
  }
  if {$used} {
    incr used_cells
    if {$loads == 0} {
      lappend spare_faults "$name is listed as used but drives no load"
    }
  } elseif {$loads > 0} {
    lappend spare_faults "$name drives $loads loads"
  }
  set before_tree [expr {$stage in {floorplan pdn place} && [string match DFF* $master]}]
  if {![$inst isDoNotTouch] && !$before_tree && !$used} {
    lappend spare_faults "$name is not dont_touch"
  }
  incr spare_cells
  regsub {_ASAP7_75t_.*$} $master {} kind
  dict incr spare_kinds $kind
  if {$used} {
    continue
  }
  regexp {^(spare_[0-9]+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$pin eq "CLK"} {
      set on_clock [expr {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$block findBTerm clk] in [$net getBTerms])}]
      if {!$on_clock || ($driver ne "" && [string match TIE* [[$driver getMaster] getName]])} {
        lappend spare_faults "$name/CLK is not on the core clock"
      }
    } elseif {$driver eq "" || ![string match ${group}_tie_* [$driver getName]]} {
      lappend spare_faults "$name/$pin is not tied in its group"
    }
  }
}

# Give the counts for the whole die, and judge the hold buffers here
puts [format "FIGURE %s cells %d slvt %d area %.2f hold_cells %d hold_area %.2f spares %d spare_area %.2f" \
  $level $cells $slvt $area $hold_cells $hold_area $spare_cells $spare_area]
# The specification allows under 10% at each level, and release 1.2's
# recovery holds the top to 4.0% at most.
set share [expr {100.0 * $hold_area / $area}]
if {$level eq "sfe_top"} {
  set verdict [expr {$share <= 4.0 ? "PASS" : "FAIL"}]
  set bound "4.0 % of cell area at most"
} else {
  set verdict [expr {$share < 10.0 ? "PASS" : "FAIL"}]
  set bound "under 10 % of cell area"
}
puts [format "%-4s  %-30s %-40s %s" $verdict "hold buffers $level" \
  [format "%d cells, %.2f of %.2f um2, %.2f %%" $hold_cells $hold_area $area $share] $bound]
set failed [expr {$verdict ne "PASS"}]

# Judge the spare cells against about 1% of the level's cells
# The share is held to within a quarter of 1% either way, because the
# groups come in steps of eleven cells and repair adds cells after them.
set spare_share [expr {100.0 * $spare_cells / $cells}]
set spare_verdict [expr {$spare_share >= 0.75 && $spare_share <= 1.25 && [llength $spare_faults] == 0 ? "PASS" : "FAIL"}]
puts [format "%-4s  %-30s %-40s %s" $spare_verdict "spare cells $level" \
  [format "%d cells, %d ties, %.2f um2, %.2f %%" $spare_cells $spare_ties $spare_area $spare_share] "0.75 to 1.25 % of cells, held and tied"]
if {[dict size $used_spares] > 0} {
  puts "      spares used by the revision: $used_cells of [dict size $used_spares] listed"
}
puts "      spare kinds: [join [lmap {kind count} [lsort -stride 2 $spare_kinds] {string cat "$kind $count"}] {, }]"
foreach fault [lrange $spare_faults 0 9] {
  puts "      spare fault: $fault"
}
if {[llength $spare_faults] > 10} {
  puts "      and [expr {[llength $spare_faults] - 10}] more spare faults"
}
if {$spare_verdict ne "PASS"} {
  set failed 1
}
exit $failed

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
# number, so a buffer or delay cell of that name is counted as one. Taps,
# fillers and decaps are not counted as cells.
set cells 0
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
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavor eq "SL"} {
    incr slvt
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf] && [regexp {^(BUF|HB)} $name]} {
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

# Give the counts for the whole die, and judge the hold buffers here
puts [format "FIGURE %s cells %d slvt %d area %.2f hold_cells %d hold_area %.2f" $level $cells $slvt $area $hold_cells $hold_area]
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
exit [expr {$verdict ne "PASS"}]

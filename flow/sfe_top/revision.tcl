# Top metal-only revision

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco eco.tcl]

# Open the base top in every sign-off mode
# The base is release 1.4's routed top after its ECO stage, copied into the
# results folder as base.odb. No cell is added, removed, resized or moved
# here: only the pins of spare cells and the nets of the edit list change.
set revision_modes {func shift capture mbist tap}
eco_open base $macro_libs $revision_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the plan
proc read_table {path columns} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      error "revision: $path has a line of [llength $fields] fields, not $columns: $line"
    }
    lappend rows $fields
  }
  close $file
  return $rows
}
set spares [read_table [file join $flow_dir sfe_top revision_spares.tsv] 3]
set edits [read_table [file join $flow_dir sfe_top revision_edits.tsv] 4]
puts "revision: [llength $spares] spare cells, [llength $edits] connections"

# Check that each listed spare is free
# A free spare has every input on its group's tie net and no output net.
foreach row $spares {
  lassign $row name master role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision: no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "revision: $name is a [[$inst getMaster] getName], not $master"
  }
  regexp {^(spare_\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list ${group}_high ${group}_low]} {
        error "revision: input [[$iterm getMTerm] getName] of $name is not on its group's tie"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "revision: output of $name already drives [[$iterm getNet] getName]"
    }
  }
  $inst setDoNotTouch 0
}

# Make the connections
# Every net that gains or loses a pin loses its wires, so that the router
# draws it again.
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
set touched [dict create]
foreach row $edits {
  lassign $row name pin present wanted
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set name_now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$name_now ne $present} {
    error "revision: $name/$pin is on $name_now, not $present"
  }
  set target [$block findNet $wanted]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $wanted]
    $target setSigType SIGNAL
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set touched $present 1
  }
  $iterm connect $target
  dict set touched $wanted 1
}
set base_length [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  dict set base_length $name 0.0
  if {[$net getWire] ne "NULL"} {
    dict set base_length $name [expr {[[$net getWire] getLength] / double($dbu)}]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "revision: [dict size $touched] nets to route again"

# Check that no cell changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    error "revision: cell $name was added"
  }
  if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "revision: cell $name changed its master, place or orientation"
  }
}
if {[dict size $placed_before] != [llength [$block getInsts]]} {
  error "revision: cells were removed"
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc [file join $results_dir revision_drc.rpt] -droute_end_iter 64 -verbose 1
check_route [file join $results_dir revision_drc.rpt]

# Time the revised top on its new wires
layout_extract_for_timing
set needed [eco_figures "after the revision, on the new wires" 0 0]
if {$needed} {
  puts "revision: some scene misses timing or a limit, see the table above"
}

# Report the new nets and the paths through them
set report [open [file join $results_dir revision.rpt] w]
puts $report "net\tpins\tbase_wire_um\twire_um"
set total 0.0
set total_base 0.0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  set total [expr {$total + $length}]
  set total_base [expr {$total_base + [dict get $base_length $name]}]
  puts $report [format "%s\t%d\t%.1f\t%.1f" $name [llength [$net getITerms]] [dict get $base_length $name] $length]
}
puts $report [format "all\t\t%.1f\t%.1f" $total_base $total]
close $report

# Report the slack at each revised clock gate's enable in every scene
set report [open [file join $results_dir revision_gates.rpt] w]
puts $report "gate\tscene\tsetup_ps\thold_ps"
foreach inst [$block getInsts] {
  if {![string match *g_stages.u_gate.u_cell [$inst getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/ENA"]
  foreach scene $eco_scenes {
    set slacks {}
    foreach delay {max min} {
      set slack none
      foreach path_end [find_timing_paths -scene $scene -path_delay $delay -to $pin] {
        set slack [format %.1f [get_property $path_end slack]]
      }
      lappend slacks $slack
    }
    puts $report "[$inst getName]\t$scene\t[join $slacks \t]"
  }
}
close $report
save_stage eco

# Named paths of the top

# Lists the worst setup path of each named group of the top at the slow
# corner in one sign-off mode: the ready and valid inputs that act in their
# own cycle, the pins of the alignment memories, and each hop of the BIST
# command and fail pipes. Wires are extracted from a routed stage and the
# clocks propagated, as checks/worst_paths.tcl does.
set level sfe_top
if {[catch {
  source [file join flow $level setup.tcl]
  set stage [flow_env CHECK_STAGE eco]
  set report [flow_env CHECK_REPORT]
  set ::env(SFE_MODE) [flow_env SFE_MODE func]
  if {$stage ni {route final eco}} {
    error "stage $stage is not routed"
  }
  if {![file exists [file join $results_dir $stage.odb]]} {
    error "no database [file join $results_dir $stage.odb]"
  }
  load_stage $stage $macro_libs
  set ::clock_tree_built 1
  read_sdc $sdc_file
  layout_extraction_rules [file join $platform_dir rcx_patterns.rules]
  layout_extract_for_timing
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}

# Collect the pins of a group, failing where a pattern finds nothing
proc group_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      error "no pin matches $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc group_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "no cell matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}

# Groups: name, start objects, end objects (either may be empty)
set groups [list \
  [list fetch_ready [get_ports fetch_ready] {}] \
  [list page_tvalid [get_ports page_tvalid] {}] \
  [list bitmap_tready [get_ports bitmap_tready] {}] \
  [list align_memory_read {} [group_pins {u_align.g_memory*.u_sram.u_macro/raddr_in* u_align.g_memory*.u_sram.u_macro/ren_in}]] \
  [list align_memory_write {} [group_pins {u_align.g_memory*.u_sram.u_macro/waddr_in* u_align.g_memory*.u_sram.u_macro/wen_in u_align.g_memory*.u_sram.u_macro/wdata_in*}]] \
  [list align_memory_data [group_pins {u_align.g_memory*.u_sram.u_macro/rdata_out*}] {}] \
  [list bist_sequencer [group_cells {u_mbist.bist_*}] {}] \
  [list bist_partition_command {} [group_pins {u_part*/bist_run u_part*/bist_valid u_part*/bist_write u_part*/bist_invert u_part*/bist_addr* u_part*/bist_clear}]] \
  [list bist_partition_fail [group_pins {u_part*/bist_fail*}] {}] \
  [list bist_summary_command [group_cells {u_summary_command.*}] [group_cells {u_zone.g_memory*.u_sram.u_collar.*}]] \
  [list bist_align_command [group_cells {g_align_bist*.u_command.*}] [group_cells {u_align.g_memory*.u_sram.u_collar.*}]] \
  [list bist_summary_fail [group_cells {u_zone.g_memory*.u_sram.u_collar.bist_fail*}] {}] \
  [list bist_align_fail [group_cells {u_align.g_memory*.u_sram.u_collar.bist_fail*}] {}] \
  [list bist_fail_collect {} [group_cells {u_mbist.fail_map* u_mbist.pass*}]] \
]

# Worst path of each group, one line each
proc group_options {from to} {
  set options {}
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  if {[llength $to] > 0} {
    lappend options -to $to
  }
  return $options
}

set out [open $report.txt w]
set failed 0
foreach group $groups {
  lassign $group name from to
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}[group_options $from $to]]
  if {[llength $paths] == 0} {
    puts "FAIL  $name: no constrained path"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-24s %9.2f ps  %s -> %s" $name $slack $start $end]
  puts $out $line
  puts $line
}
close $out

# Each group's worst path in full
set handle [open $report.full w]
close $handle
foreach group $groups {
  lassign $group name from to
  set handle [open $report.full a]
  puts $handle "== $name"
  close $handle
  report_checks -path_delay max -group_path_count 1 {*}[group_options $from $to] -fields {fanout cap slew} >> $report.full
}
puts "named paths: $level $stage $::env(SFE_MODE) in $report.txt and $report.full"
if {$failed} {
  exit 1
}

# ECO on a routed database

# The libraries of one corner
# As read_kit_liberty reads them, but returned as a list, so that every mode
# can be timed at this corner in a scene of its own.
proc eco_liberty_files {corner macro_libs} {
  set variable [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
  set libs [flow_env $variable none]
  if {$libs eq "none"} {
    set tag [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach flavor $::liberty_flavors {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend libs [lindex [lsort [glob [file join $::lib_dir asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib*]]] 0]
      }
      lappend libs [file join $::lib_dir asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib]
    }
  }
  foreach lib $macro_libs {
    regsub {_slow\.lib$} $lib "_$corner.lib" lib
    lappend libs $lib
  }
  return $libs
}

# Open the routed database with every mode at the slow and the fast corner
# Each mode reads the level's constraints as sign-off does, with the input
# drivers, and each mode and corner is a scene of its own, so that no corner
# lends its delays to another.
proc eco_open {stage macro_libs modes} {
  set read {}
  foreach corner {slow fast} {
    foreach lib [eco_liberty_files $corner $macro_libs] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  read_db [file join $::results_dir $stage.odb]
  set ::clock_tree_built 1
  foreach mode $modes {
    set ::env(SFE_MODE) $mode
    read_sdc -mode $mode $::sdc_file
  }
  unset ::env(SFE_MODE)
  set ::eco_scenes {}
  foreach mode $modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [eco_liberty_files $corner $macro_libs]
      lappend ::eco_scenes ${mode}_$corner
    }
  }
  set_kit_rc
  set_kit_dont_use
  layout_extraction_rules [file join $::platform_dir rcx_patterns.rules]
}

# Time the wires as sign-off does
# Sign-off's own extraction is read where it is newer than the database,
# else the same rules extract the wires here.
proc eco_parasitics {stage signoff_dir} {
  set spef [file join $signoff_dir parasitics SS.spef]
  set odb [file join $::results_dir $stage.odb]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $odb]} {
    puts "eco: parasitics from sign-off, $spef"
    read_spef $spef
  } else {
    puts "eco: parasitics extracted here, sign-off has none newer than $stage.odb"
    layout_extract_for_timing
  }
}

# Setup of one scene against a margin
# An exit lockup latch borrows from the half cycle by design, so its D pin
# reads 0.0 ps. A latch end is therefore read through the worst path that
# the latch launches, which carries the borrowed time. A latch whose D pin
# is short by more than rounding borrows past its limit and is read there.
# Returns the worst setup and the ends short of the margin, each with its
# slack and a note.
proc eco_setup {scene margin} {
  set ends [find_timing_paths -path_delay max -scenes $scene -slack_max $margin -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set short {}
  set latches 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set note ""
    if {[$end is_latch_check] && $slack > -0.01} {
      incr latches
      set latch [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $latch -filter "direction == output"]
      set launched [find_timing_paths -path_delay max -scenes $scene -through $outputs -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1]
      if {[llength $launched]} {
        set slack [get_property [lindex $launched 0] slack]
        set note "latch, launched path to [get_full_name [get_property [lindex $launched 0] endpoint]]"
      } else {
        set note "latch that launches no timed path"
      }
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $margin} {
      lappend short [list [get_full_name $pin] $slack $note]
    }
  }

  if {$latches == 0} {
    return [list [worst_slack -max -scene $scene] [lsort -real -index 1 $short]]
  }

  # Take the worst end that meets the margin, latches aside
  set count 64
  set seen -1
  while {1} {
    set met [find_timing_paths -path_delay max -scenes $scene -slack_min $margin -sort_by_slack \
               -group_path_count $count -endpoint_path_count 1]
    set found ""
    foreach end $met {
      if {![$end is_latch_check]} {
        set found [get_property $end slack]
        break
      }
    }
    if {$found ne "" || [llength $met] == $seen} {
      break
    }
    set seen [llength $met]
    set count [expr {$count * 4}]
  }
  if {$found ne "" && ($worst eq "" || $found < $worst)} {
    set worst $found
  }
  if {$worst eq ""} {
    error "eco: no setup path in scene $scene"
  }
  list $worst [lsort -real -index 1 $short]
}

# Count what the ECO must fix
# Setup is read in the slow scenes and hold in both, against the margins
# that the ECO aims for; slew and load are the limits' violators. The ends
# short of the setup margin are named, latches by the path they launch.
proc eco_figures {label setup_margin hold_margin} {
  set worst_setup 1e9
  set worst_hold 1e9
  set short {}
  puts "eco: $label"
  puts [format "  %-16s %10s %10s" scene "setup ps" "hold ps"]
  foreach scene $::eco_scenes {
    lassign [eco_setup $scene $setup_margin] setup ends
    set hold [worst_slack -min -scene $scene]
    puts [format "  %-16s %10.1f %10.1f" $scene $setup $hold]
    if {[string match *_slow $scene] && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {[string match *_slow $scene]} {
      foreach end $ends {
        lappend short [list $scene {*}$end]
      }
    }
    if {$hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  if {![llength $short]} {
    puts "  no end short of $setup_margin ps of setup"
  }
  foreach end [lrange $short 0 19] {
    lassign $end scene pin slack note
    puts [format "  short of %s ps of setup in %s: %s %.1f ps%s" $setup_margin $scene $pin $slack \
      [expr {$note eq "" ? "" : " ($note)"}]]
  }
  if {[llength $short] > 20} {
    puts "  and [expr {[llength $short] - 20}] more ends short of $setup_margin ps of setup"
  }
  # The report only prints, so the count comes from the timer itself.
  report_check_types -violators -max_slew -max_capacitance
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "  worst setup %.1f ps, worst hold %.1f ps, %d slew and load violations" $worst_setup $worst_hold $violations]
  set ::eco_worst [list $worst_setup $worst_hold $violations]
  expr {$worst_setup < $setup_margin || $worst_hold < $hold_margin || $violations > 0}
}

# Legalize new and resized cells, holding every other cell in place
# A cell that the ECO swapped for a wider one (eco_moved) may move too.
set eco_moved {}

# Hold in ps that an end keeps beyond its margin once a hold cell before it
# is taken out; a level that sets none keeps its hold cells
set eco_hold_guard ""

# Hold in ps that an end short of setup keeps beyond its margin once hold
# cells on its path are taken out. None is kept, because the next repair
# pass pads any end that the rerouted wires leave short.
set eco_trim_guard 0.0

# Repair passes, each on the wires that the one before it left; a pass
# runs only where a scene still misses its margin
set eco_passes 1

# Time with the coupling of switching neighbours, as the stages before; a
# level that sets 0 repairs on sign-off's timing without it
set eco_coupling 1

# Setup passes with the coupling of neighbours after the passes without it,
# for a level that sets eco_coupling 0: each sizes and buffers the paths
# that coupling leaves short of the setup margin, and repairs no hold
set eco_coupled_setup_passes 0
proc eco_place {unchanged} {
  set block [ord::get_db_block]
  set locked {}
  foreach name $unchanged {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $::eco_moved} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Names of the cells that the ECO may not move
# Names, not objects, because the repair may take some of the cells out.
proc eco_placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# Nets whose pins changed in the ECO, by the pins they had before
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Nets that break a slew or load limit on the extracted wires
# The timer's report is read, and its pins must come to the timer's own
# count of violations.
proc eco_limit_nets {} {
  set report [file join $::results_dir eco_limits.rpt]
  report_check_types -violators -max_slew -max_capacitance > $report
  set expected [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set file [open $report]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  if {[llength $pins] != $expected} {
    error "eco: read [llength $pins] violating pins in $report, the timer counts $expected"
  }
  set nets {}
  foreach pin $pins {
    set objects [get_pins -quiet $pin]
    if {![llength $objects]} {
      set objects [get_ports -quiet $pin]
    }
    if {![llength $objects]} {
      error "eco: no pin or port $pin of $report"
    }
    foreach net [get_nets -quiet -of_objects $objects] {
      dict set nets [get_full_name $net] 1
    }
  }
  dict keys $nets
}

# Repair, legalize and route the changes
# Fillers leave the rows first, since the new cells need their sites, and
# come back once the routing is done. Every net whose pins changed loses
# its wires, so that the router routes it afresh. Slew and load are
# repaired only on the nets that break a limit on the extracted wires,
# since the repair itself judges estimates from the global routes: in
# release 1.1 it buffered two nets that met their limits once extracted.
proc eco_repair {setup_margin hold_margin limit_margin} {
  set limit_nets [eco_limit_nets]
  remove_fillers
  set before [eco_net_pins]
  global_route -start_incremental
  if {[llength $::eco_surplus_cells]} {
    remove_buffers $::eco_surplus_cells
    puts "eco: [llength $::eco_surplus_cells] hold cells taken out that the extracted wires do not need"
  }
  set unchanged [eco_placed_cells]
  if {[llength $limit_nets]} {
    set held [get_nets -quiet [lmap net [get_nets *] {
      if {[get_full_name $net] in $limit_nets} continue
      set net
    }]]
    set_dont_touch $held
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    unset_dont_touch $held
    puts "eco: slew and load repaired on [llength $limit_nets] nets"
  }
  # Setup and hold are repaired only where a scene misses its margin,
  # because a hold repair also pads ends that meet hold narrowly: for two
  # slew misses it put 1,056 buffers into the top.
  lassign $::eco_worst worst_setup worst_hold
  if {$worst_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    eco_setup_hold_trim $setup_margin $hold_margin $::eco_trim_guard
    eco_faster_delay_cells $setup_margin $hold_margin
  }
  if {$worst_hold < $hold_margin} {
    eco_hold_cells $hold_margin $setup_margin
  }
  eco_route_changes $unchanged $before
}

# Legalize the changed cells and route the nets whose pins changed
# Every net whose pins changed loses its wires, so that the router routes it
# afresh; the fillers come back once the routing is done.
proc eco_route_changes {unchanged before} {
  eco_place $unchanged
  set after [eco_net_pins]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc [file join $::results_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1
  check_route [file join $::results_dir eco_drc.rpt]
  filler_placement $::filler_cells
  connect_supplies
  check_placement -verbose
}

# Take out hold cells that the extracted wires do not need
# Hold repair before detailed routing works on estimated wires, which the
# coupling of the neighbours makes pessimistic: on the top's page inputs
# hold read 15 to 27 ps over its margin once extracted. A hold cell of the
# repair (named holdN) goes where the worst hold path through it keeps the
# margin and a guard without the cell's own delay, in every fast scene,
# where hold binds. The cells before one end share its surplus, so that no
# end loses more than it has. Returns the cells' names.
proc eco_hold_surplus_cells {hold_margin guard} {
  set surplus [dict create]
  set removed {}
  # Delay cells go first, so that a buffer rather than a delay cell is left
  # to drive a hold chain's net: a delay cell on a long net is slow, the
  # more so with coupling.
  set delay_cells {}
  set buffers {}
  foreach inst [get_cells -quiet hold*] {
    if {![regexp {^hold[0-9]+$} [get_full_name $inst]]} {
      continue
    }
    if {[string match HB* [get_property $inst ref_name]]} {
      lappend delay_cells $inst
    } else {
      lappend buffers $inst
    }
  }
  foreach inst [concat $delay_cells $buffers] {
    set out [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $out] != 1} {
      continue
    }
    set worst ""
    set end ""
    set delay ""
    foreach scene $::eco_scenes {
      if {![string match *_fast $scene]} {
        continue
      }
      set paths [find_timing_paths -path_delay min -scenes $scene -through $out -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
        set arrivals [dict create]
        foreach point [get_property $path points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set in_name "[get_full_name $inst]/A"
        set out_name [get_full_name $out]
        set delay ""
        if {[dict exists $arrivals $in_name] && [dict exists $arrivals $out_name]} {
          set delay [expr {[dict get $arrivals $out_name] - [dict get $arrivals $in_name]}]
        }
      }
    }
    if {$worst eq "" || $delay eq ""} {
      continue
    }
    if {![dict exists $surplus $end]} {
      dict set surplus $end [expr {$worst - $hold_margin - $guard}]
    }
    if {$delay > 0 && $delay <= [dict get $surplus $end]} {
      dict set surplus $end [expr {[dict get $surplus $end] - $delay}]
      lappend removed [get_full_name $inst]
    }
  }
  return $removed
}

# Keep a buffer behind every input port
# A page input may reach its registers through hold cells alone, and where
# all of them go the port drives logic, which sign-off fails
# (page_tdata[15] of the top). Where a cell that the port drives would go,
# and the cells behind it that go too reach a cell that is not a buffer, the
# cell on the port's net stays. Returns the names that may go.
proc eco_port_buffers_kept {names} {
  set going [dict create]
  foreach name $names {
    dict set going $name 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $going $name] && [eco_reaches_logic [$iterm getInst] $going]} {
        dict unset going $name
      }
    }
  }
  dict keys $going
}

# Whether the cells that go, from this one on, lead to a cell that is not a
# buffer
proc eco_reaches_logic {inst going} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $going [$load getName]]} {
        if {[eco_reaches_logic $load $going]} {
          return 1
        }
      } elseif {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Take hold cells off paths short of setup
# A page input forks after its hold cells into a skid register and, through
# a multiplexer, a main register, so the cells that the skid end needs for
# hold cost the main end setup that it does not have. On the worst path of
# each end short of setup in a slow scene, the hold cells go from the end
# backwards while that end keeps its hold margin and the guard in every fast
# scene. Another end behind a cell that goes may fall short of hold, and
# the per-end hold fix then pads it at its own pin where its setup allows.
proc eco_setup_hold_trim {setup_margin hold_margin guard} {
  set removed {}
  foreach scene $::eco_scenes {
    if {![string match *_slow $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_margin \
                        -sort_by_slack -group_path_count 500 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      set hold_slack ""
      foreach hold_scene $::eco_scenes {
        if {![string match *_fast $hold_scene]} {
          continue
        }
        set paths [find_timing_paths -path_delay min -scenes $hold_scene -to $end -group_path_count 1]
        if {[llength $paths]} {
          set slack [get_property [lindex $paths 0] slack]
          if {$hold_slack eq "" || $slack < $hold_slack} {
            set hold_slack $slack
          }
        }
      }
      if {$hold_slack eq ""} {
        continue
      }
      set spare [expr {$hold_slack - $hold_margin - $guard}]
      foreach path_point [lreverse [get_property $path_end points]] {
        set pin [get_property $path_point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![regexp {^(hold|eco_hold_)[0-9]+$} [get_full_name $cell]]} {
          continue
        }
        set delay ""
        foreach hold_scene $::eco_scenes {
          if {![string match *_fast $hold_scene]} {
            continue
          }
          set paths [find_timing_paths -path_delay min -scenes $hold_scene -through $pin -to $end -group_path_count 1]
          if {![llength $paths]} {
            continue
          }
          set arrivals [dict create]
          foreach point [get_property [lindex $paths 0] points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
          }
          set in_name "[get_full_name $cell]/A"
          if {[dict exists $arrivals $in_name]} {
            set cell_delay [expr {[dict get $arrivals [get_full_name $pin]] - [dict get $arrivals $in_name]}]
            if {$delay eq "" || $cell_delay > $delay} {
              set delay $cell_delay
            }
          }
        }
        if {$delay eq ""} {
          break
        }
        # A cell already taken out for another end costs this end too
        if {[get_full_name $cell] in $removed} {
          set spare [expr {$spare - $delay}]
          continue
        }
        if {$delay > $spare} {
          break
        }
        set spare [expr {$spare - $delay}]
        lappend removed [get_full_name $cell]
      }
    }
  }
  set removed [eco_port_buffers_kept $removed]
  if {[llength $removed]} {
    remove_buffers $removed
  }
  puts "eco: [llength $removed] hold cells taken off paths short of setup"
}

# Swap delay cells on paths short of setup for faster ones
# Hold repair puts HB delay cells on input paths, and setup repair leaves
# them as they are. They cost far more setup at SS than they give hold at
# FF: on one page input an HB4 delay cell took 160 ps at SS and 40 ps at
# FF. On the worst path of each end still short of the setup margin in a
# slow scene, each delay cell becomes a BUFx2 or else the smallest smaller
# delay cell with which every end behind it keeps its hold margin in every
# scene, and stays as it was where none does. A choice wider than the cell
# is not taken, and hold buffers are not sized up here: legalization moves
# a wider cell where its neighbours leave no room, and the longer wires
# cost more setup than the faster cell gains.
proc eco_faster_delay_cells {setup_margin hold_margin} {
  set resized 0
  set kept 0
  set done {}
  foreach scene $::eco_scenes {
    if {![string match *_slow $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_margin \
                        -sort_by_slack -group_path_count 300 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      foreach path_point [get_property $path_end points] {
        set point [get_property $path_point pin]
        if {[get_property $point direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $point]
        if {![llength $cell]} {
          continue
        }
        set name [get_full_name $cell]
        set old_master [get_property $cell ref_name]
        if {$name in $done} {
          continue
        }
        if {[regexp {^HB([0-9])xp67_ASAP7_75t_(.*)$} $old_master -> old_size flavor]} {
          set choices [list BUFx2_ASAP7_75t_R]
          for {set size 1} {$size < $old_size} {incr size} {
            lappend choices HB${size}xp67_ASAP7_75t_$flavor
          }
        } else {
          continue
        }
        lappend done $name
        set best $old_master
        set best_setup [eco_end_slack $end max slow]
        set old_width [[[ord::get_db] findMaster $old_master] getWidth]
        foreach choice $choices {
          set master [lindex [get_lib_cells -quiet */$choice] 0]
          set layout_master [[ord::get_db] findMaster $choice]
          if {$master eq "" || $layout_master eq "NULL" || [$layout_master getWidth] > $old_width} {
            continue
          }
          replace_cell $cell $master
          if {[eco_through_hold $point] < $hold_margin} {
            continue
          }
          set setup [eco_end_slack $end max slow]
          if {$setup > $best_setup} {
            set best $choice
            set best_setup $setup
          }
        }
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        if {$best ne $old_master} {
          lappend ::eco_moved $name
          incr resized
        } else {
          incr kept
        }
      }
    }
  }
  puts "eco: $resized delay cells on paths short of setup swapped for faster ones, $kept kept for hold"
}

# Worst hold slack of the paths through one pin over the fast scenes, so
# that a cell before a fork keeps the hold of every end behind it
proc eco_through_hold {pin} {
  set worst 1e9
  foreach scene $::eco_scenes {
    if {![string match *_fast $scene]} {
      continue
    }
    set paths [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Worst slack of one end over the slow or the fast scenes
proc eco_end_slack {end delay corner} {
  set worst ""
  foreach scene $::eco_scenes {
    if {![string match *_$corner $scene]} {
      continue
    }
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $end -group_path_count 1]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return 1e9
  }
  return $worst
}

# Mend the ends short of hold with one buffer each
# The repair pads every end near its margin too: for one end 2.2 ps short it
# put 905 buffers into the top, and on a coupled top it took hold cells from
# 4,900 to 5,724. Where up to 256 ends miss, each gets one buffer in front
# of its pin instead, and more than that goes to the repair. The
# buffer is a BUFx2, not a delay cell: under coupling a delay cell's slow
# edge on the wire to the pin cost one top input path 83 ps of setup.
proc eco_hold_cells {hold_margin setup_margin {most 256}} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count [expr {$most + 1}] -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property -quiet $pin direction] eq ""} {
      continue
    }
    set name [get_full_name $pin]
    if {$name ni $ends} {
      lappend ends $name
    }
  }
  if {[llength $ends] > $most} {
    puts "eco: more than $most ends short of $hold_margin ps of hold, repaired as a whole"
    repair_hold $hold_margin
    return
  }
  set index 0
  foreach name $ends {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  puts "eco: a buffer before each of [llength $ends] ends short of $hold_margin ps of hold"

  # Take a buffer out again where it leaves its end short of setup, since a
  # setup miss there is larger than the hold miss it mends
  set undone {}
  foreach name $ends {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [get_cells -quiet -of_objects $driver]
    if {![llength $buffer] || ![string match eco_hold_* [get_full_name $buffer]]} {
      continue
    }
    foreach scene $::eco_scenes {
      if {![string match *_slow $scene]} {
        continue
      }
      set paths [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $setup_margin} {
        lappend undone [get_full_name $buffer]
        break
      }
    }
  }
  if {[llength $undone]} {
    remove_buffers $undone
  }
  puts "eco: [llength $undone] of those buffers taken out again, since setup would miss its margin"
}

# Setup passes with the coupling of neighbours
# Hold stays as the passes without coupling left it: a pass repairs setup
# alone, with the hold cells that it may take off or swap held to the hold
# margin of sign-off's timing, which eco_through_hold reads with coupling
# here and so errs on the safe side.
proc eco_coupled_setup {setup_margin hold_margin limit_margin} {
  layout_coupling_on
  layout_extract_for_timing
  for {set pass 1} {$pass <= $::eco_coupled_setup_passes} {incr pass} {
    eco_figures "with coupling, before setup pass $pass" $setup_margin $hold_margin
    lassign $::eco_worst worst_setup worst_hold violations
    if {$worst_setup >= $setup_margin && $violations == 0} {
      break
    }
    set ::eco_surplus_cells {}
    set ::eco_worst [list $worst_setup $hold_margin $violations]
    eco_repair $setup_margin $hold_margin $limit_margin
    layout_extract_for_timing
  }
  eco_figures "with coupling, after the setup passes" $setup_margin $hold_margin
  layout_coupling_off
  layout_extract_for_timing
}

# Worst setup slack of the paths through one pin over the slow scenes
proc eco_through_setup {pin} {
  set worst 1e9
  foreach scene $::eco_scenes {
    if {![string match *_slow $scene]} {
      continue
    }
    set paths [find_timing_paths -path_delay max -scenes $scene -through $pin -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Setup passes with the coupling of neighbours ahead of the hold passes
# with it, for a level that repairs without it. The hold passes then pad
# ends against the setup that coupling leaves, not against paths that the
# last setup passes would still repair. 0 leaves them out.
set eco_coupled_setup_first 0

# Hold passes with the coupling of neighbours, for a level that repairs
# without it: each pads the ends that coupling leaves short of the margin
set eco_coupled_hold_passes 0
set eco_coupled_hold_margin 3.0

# Whether the first of those passes makes buffers that serve as hold cells
# smaller first
set eco_slim_hold_cells 0

# Delay cells for hold at an end's pin, with the delay of each at FF in ps:
# the faster edge of the kit's FF table at a 10 ps input slew and a load of
# 0.36 fF, times the early derate of 0.95
set eco_hold_delay_cells {
  HB1xp67_ASAP7_75t_R 12.4
  HB2xp67_ASAP7_75t_R 18.8
  HB3xp67_ASAP7_75t_R 25.7
  HB4xp67_ASAP7_75t_R 33.4
}

# Cell that a delay cell becomes where even the smallest costs its end the
# setup margin ("" for none). Before a memory's input pin, with its 5 fF, an
# HB1 took 60 ps and more of setup at SS for some 15 ps of hold at FF; a
# BUFx2 takes far less setup for less hold, which may still close the end.
set eco_hold_fallback_cell ""

# Number of the next hold cell that the sized repair adds
set eco_hold_index 700000

# Cell area in um2 that the sized hold cells may fill up to, for a level
# with a cell area bound ("" for none), and the area kept free below it for
# what legalization and the later passes add
set eco_cell_area_bound ""
set eco_cell_area_reserve 6.0

# Cell area of the standard cells in um2, tie cells and spares in, fill,
# decaps and taps apart, as sign-off counts it
proc eco_cell_area {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  }
  return $area
}

# Smaller hold cells
# The router's hold repair also takes BUFx2 to BUFx4 buffers as delay, on
# nets 2.3 um long on average in the top. An HB1 delay cell is as slow or
# slower at FF in 0.058 um2, where a BUFx4 takes 0.102 um2 and a BUFx2
# 0.073 um2. Each such hold cell becomes an HB1 where the worst hold path
# through it keeps its hold, or the margin if it had more, in every fast
# scene, and the worst setup path through it keeps the setup margin, or
# what it had if that was less, in every slow scene.
proc eco_slim_hold_cells {setup_margin hold_margin} {
  set target [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set swapped 0
  set kept 0
  foreach inst [get_cells -quiet {hold* eco_hold_*}] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(hold|eco_hold_)[0-9]+$} $name] || ![regexp {^BUFx[234]_ASAP7_75t_[RL]$} $master]} {
      continue
    }
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set hold_before [eco_through_hold $out]
    set setup_before [eco_through_setup $out]
    replace_cell $inst $target
    set hold_after [eco_through_hold $out]
    set setup_after [eco_through_setup $out]
    if {$hold_after < min($hold_before, $hold_margin) || $setup_after < min($setup_before, $setup_margin)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      incr kept
    } else {
      incr swapped
    }
  }
  puts "eco: $swapped buffers that serve as hold cells swapped for HB1 delay cells, $kept kept"
}

# Mend the ends short of hold with one delay cell each, sized to the need
# Each end short of the margin in a fast scene gets the smallest delay cell
# of eco_hold_delay_cells that gives what it lacks, or the largest, in front
# of its pin. The ends that lack least go first, and where the cell area
# would pass the level's bound less the reserve, the rest stay short. Where its end then falls short of the setup margin in a slow
# scene, or further below it than it was, the cell steps down a size, then
# becomes the fallback cell, and goes where that does not serve either.
proc eco_sized_hold_cells {hold_margin setup_margin} {
  set short [dict create]
  foreach scene $::eco_scenes {
    if {![string match *_fast $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {![llength [get_pins -quiet $name]]} {
        continue
      }
      set lack [expr {$hold_margin - [get_property $path_end slack]}]
      if {![dict exists $short $name] || $lack > [dict get $short $name]} {
        dict set short $name $lack
      }
    }
  }
  set cells [dict keys $::eco_hold_delay_cells]
  set inserted {}
  set area [eco_cell_area]
  set left_out 0
  foreach item [lsort -real -index 1 [lmap {name lack} $short {list $name $lack}]] {
    lassign $item name lack
    if {[dict exists $::eco_no_hold_pad $name]} {
      continue
    }
    set setup [eco_end_slack $name max slow]
    set choice [lindex $cells end]
    foreach {cell delay} $::eco_hold_delay_cells {
      if {$delay >= $lack} {
        set choice $cell
        break
      }
    }
    if {$::eco_cell_area_bound ne ""} {
      set master [[ord::get_db] findMaster $choice]
      set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
      if {$area + $cell_area > $::eco_cell_area_bound - $::eco_cell_area_reserve} {
        incr left_out
        continue
      }
      set area [expr {$area + $cell_area}]
    }
    incr ::eco_hold_index
    insert_buffer -buffer_cell $choice -load_pins [get_pins $name] \
      -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_net_$::eco_hold_index
    # The router makes the name unique, so the cell is found as the pin's driver
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set buffer [get_full_name [get_cells -of_objects $driver]]
    if {![string match eco_hold_* $buffer]} {
      error "eco: the delay cell before $name is not found, its driver is $buffer"
    }
    lappend inserted [list $name $buffer $choice $setup]
  }
  set undone {}
  set smaller 0
  foreach item $inserted {
    lassign $item name buffer cell setup
    set index [lsearch -exact $cells $cell]
    while {[eco_end_slack $name max slow] < min($setup, $setup_margin)} {
      incr index -1
      if {$index == -1 && $::eco_hold_fallback_cell ne ""} {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells */$::eco_hold_fallback_cell] 0]
        incr smaller
        continue
      }
      if {$index < 0} {
        lappend undone $buffer
        break
      }
      replace_cell [get_cells $buffer] [lindex [get_lib_cells */[lindex $cells $index]] 0]
      incr smaller
    }
  }
  foreach item $inserted {
    set buffer [lindex $item 1]
    if {$buffer ni $undone} {
      dict set ::eco_coupled_hold_cells $buffer [lindex $item 0]
    }
  }
  if {[llength $undone]} {
    remove_buffers $undone
  }
  puts "eco: a delay cell before each of [llength $inserted] ends short of $hold_margin ps of hold,\
    $smaller steps down a size and [llength $undone] taken out again for setup; $left_out ends left\
    short for the cell area bound, cell area [format %.2f [eco_cell_area]] um2"
}

# Delay cells of the hold passes, each with the end before which it stands,
# and the ends that the passes no longer pad
set eco_coupled_hold_cells [dict create]
set eco_no_hold_pad [dict create]

# Give setup back
# The setup of an end is judged when its delay cell goes in, before the
# cell and its wires are routed, and the routed wires can take more. Where
# an end falls short of the setup margin in a slow scene, the delay cells
# of the hold passes on its worst path go, and the passes pad that end no
# more: its setup stands above its hold.
proc eco_coupled_hold_giveback {setup_margin} {
  set going [dict create]
  foreach scene $::eco_scenes {
    if {![string match *_slow $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_latch_check] && [get_property $path_end slack] > -0.01} {
        continue
      }
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property -quiet $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $::eco_coupled_hold_cells $name]} {
          dict set going $name 1
          dict set ::eco_no_hold_pad [dict get $::eco_coupled_hold_cells $name] 1
        }
      }
    }
  }
  set names [dict keys $going]
  if {[llength $names]} {
    remove_buffers $names
    foreach name $names {
      dict unset ::eco_coupled_hold_cells $name
    }
  }
  puts "eco: [llength $names] delay cells of the hold passes taken out again for the setup of their ends"
  llength $names
}

# Hold passes with the coupling of neighbours
# Each pass but the last pads the
# ends that coupling leaves short of hold with sized delay cells, on the
# wires of the pass before; each but the first takes out the cells of the
# passes before that cost an end its setup once routed. Where an end's
# coupling takes more than its setup and hold leave between them, setup
# stands and the end stays short of hold.
proc eco_coupled_hold {setup_margin} {
  set margin $::eco_coupled_hold_margin
  layout_coupling_on
  layout_extract_for_timing
  for {set pass 1} {$pass <= $::eco_coupled_hold_passes} {incr pass} {
    eco_figures "with coupling, before hold pass $pass" $setup_margin $margin
    lassign $::eco_worst worst_setup worst_hold
    set slim [expr {$pass == 1 && $::eco_slim_hold_cells}]
    set last [expr {$pass == $::eco_coupled_hold_passes}]
    if {$worst_setup >= $setup_margin && ($last || $worst_hold >= $margin) && !$slim} {
      break
    }
    remove_fillers
    set before [eco_net_pins]
    global_route -start_incremental
    set unchanged [eco_placed_cells]
    # The kit's delay cells are barred but for hold repair, as in repair_hold
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    if {$slim} {
      eco_slim_hold_cells $setup_margin $margin
    }
    eco_coupled_hold_giveback $setup_margin
    if {!$last && $worst_hold < $margin} {
      eco_sized_hold_cells $margin $setup_margin
    }
    set_kit_dont_use
    eco_route_changes $unchanged $before
    layout_extract_for_timing
  }
  eco_figures "with coupling, after the hold passes" $setup_margin $margin
  layout_coupling_off
  layout_extract_for_timing
}

# The whole ECO stage of a level
# Nothing is changed where every scene meets its margins and no limit is
# broken; the database is then saved as it came. A level whose routed
# database comes from another stage than finish names it.
proc eco_stage {macro_libs modes signoff_dir setup_margin hold_margin limit_margin {source final}} {
  eco_open $source $macro_libs $modes
  if {!$::eco_coupling} {
    layout_coupling_off
  }
  eco_parasitics $source $signoff_dir
  set report [file join $::results_dir eco.rpt]
  set needed [eco_figures "before, from the routed database $source.odb" $setup_margin $hold_margin]
  set before $::eco_worst
  set ::eco_surplus_cells {}
  if {$::eco_hold_guard ne ""} {
    set ::eco_surplus_cells [eco_port_buffers_kept [eco_hold_surplus_cells $hold_margin $::eco_hold_guard]]
    puts "eco: [llength $::eco_surplus_cells] hold cells beyond what the extracted wires need"
    if {[llength $::eco_surplus_cells]} {
      set needed 1
    }
  }
  if {!$needed} {
    puts "eco: nothing to fix, every scene meets setup by $setup_margin ps and hold by $hold_margin ps, and no slew or load limit is broken"
    set after $before
  } else {
    eco_repair $setup_margin $hold_margin $limit_margin
    layout_extract_for_timing
    set missed [eco_figures "after the repair, on the new wires" $setup_margin $hold_margin]
    for {set pass 2} {$missed && $pass <= $::eco_passes} {incr pass} {
      set ::eco_surplus_cells {}
      eco_repair $setup_margin $hold_margin $limit_margin
      layout_extract_for_timing
      set missed [eco_figures "after repair pass $pass, on the new wires" $setup_margin $hold_margin]
    }
    if {!$::eco_coupling && $::eco_coupled_setup_first > 0} {
      set passes $::eco_coupled_setup_passes
      set ::eco_coupled_setup_passes $::eco_coupled_setup_first
      eco_coupled_setup $setup_margin $hold_margin $limit_margin
      set ::eco_coupled_setup_passes $passes
      set missed [eco_figures "after the first setup passes with coupling, without it" $setup_margin $hold_margin]
    }
    if {!$::eco_coupling && $::eco_coupled_hold_passes > 0} {
      eco_coupled_hold $setup_margin
      set missed [eco_figures "after the hold passes with coupling, without it" $setup_margin $hold_margin]
    }
    if {!$::eco_coupling && $::eco_coupled_setup_passes > 0} {
      eco_coupled_setup $setup_margin $hold_margin $limit_margin
      set missed [eco_figures "after the setup passes with coupling, without it" $setup_margin $hold_margin]
    }
    if {$missed} {
      puts "eco: some scene still misses its margin, see the table above"
    }
    set after $::eco_worst
  }
  set file [open $report w]
  puts $file "figure\tbefore\tafter"
  foreach name {setup_ps hold_ps limit_violations} old $before new $after {
    puts $file "$name\t$old\t$new"
  }
  puts $file "changed\t[expr {$needed ? "yes" : "no"}]"
  close $file
  save_stage eco
}

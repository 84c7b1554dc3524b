# ASAP7 libraries

# Read a setting from the environment
proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

# Router hooks
source [flow_env LAYOUT_HOOKS [file normalize [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]]]

set platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set threshold_flavors {R L SL}
set liberty_flavors {L R}
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

# Read the technology, the cells of every flavor and the named macros
proc read_kit_lefs {macro_lefs} {
  read_lef [file join $::lef_dir asap7_tech_1x_201209.lef]
  foreach flavor $::threshold_flavors {
    read_lef [file join $::lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Read one corner of the cells, then the macros' views
# The build names the cell libraries in SLOW_LIBS, TYPICAL_LIBS and
# FAST_LIBS; the flavors above stand in when a stage runs on its own. The
# SRAM views are typical only, so every corner reads the same file. A
# hardened block's view is named for the slow corner, and the other
# corners read their own. With a scene given, every file is read into it.
proc read_kit_liberty {corner macro_libs {scene ""}} {
  set variable [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  set libs [flow_env $variable none]
  if {$libs eq "none"} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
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
  foreach lib $libs {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

# Read the slow and the fast corner into one session
# Setup is repaired at the slow corner and hold at both.
proc read_kit_corners {macro_libs} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_kit_liberty $corner $macro_libs $corner
  }
}

# Keep repair off the cells that the build bars
proc set_kit_dont_use {} {
  set_dont_use [flow_env DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
}

# Repair hold with the kit's delay cells as well
# The platform bars every *xp* cell and with them the HB delay cells, which
# give hold repair several times the delay of a BUFx2 for 17% more area. They
# are freed for this repair alone.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_kit_dont_use
}

# Read wire values
# The platform gives M8 and M9 no resistance, which stops a drop analysis of
# the top's grid, so they take the extraction rules' values.
proc set_kit_rc {} {
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Make the routing tracks, with M4's horizontal tracks 24 nm off the origin
# The kit puts them 12 nm off, and its M6 tracks 16 nm off. A partition
# placed mirrored in y then has either its M4 or its M6 pins off the top's
# tracks, whatever its height, and the router finds no way into some of
# them. With 24 nm, both grids are symmetric about the partition's middle.
proc make_kit_tracks {} {
  source [file join $::platform_dir openRoad make_tracks.tcl]
  set block [ord::get_db_block]
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
}

# Height for a kit memory that puts its M4 pins on the M4 tracks
# The memories' pin centres lie 12 nm above a multiple of 48 nm from their
# origin, so an unmirrored memory stands 12 nm above such a multiple. The
# height is rounded down, or up with round set to ceil.
proc macro_track_y {y {round floor}} {
  set steps [tcl::mathfunc::$round [expr {($y - 0.012) / 0.048}]]
  expr {$steps * 0.048 + 0.012}
}

# Join the supply pins of new cells and stop on any left open
# The grid stage stores the connection rules in the database, so later
# stages only apply them again.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins open, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin is connected"
}

# Count the detailed router's violations, and stop on any
# The router's check writes every marker to the report, one a paragraph.
proc check_route {report} {
  file delete $report
  layout_check_route $report
  if {![file exists $report]} {
    error "route check: no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "route check: $count violations"
  if {$count > 0} {
    error "route check: $count violations, listed in $report"
  }
}

# Save a stage as a database, a DEF and a netlist
# Filler cells have no logic and stay out of the netlist.
set filler_cells {}
foreach flavor $threshold_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
proc save_stage {name} {
  set base [file join $::results_dir $name]
  write_db $base.odb
  write_def $base.def
  write_verilog -remove_cells $::filler_cells $base.v
  puts "saved $base.odb, $base.def and $base.v"
}

# Open a saved stage with one corner and the constraints
proc load_stage {name macro_libs {corner slow}} {
  read_kit_liberty $corner $macro_libs
  read_db [file join $::results_dir $name.odb]
  read_sdc $::sdc_file
  set_kit_rc
  set_kit_dont_use
}

# Open a saved stage with the slow and the fast corner
proc load_stage_corners {name macro_libs} {
  read_kit_corners $macro_libs
  read_db [file join $::results_dir $name.odb]
  read_sdc $::sdc_file
  set_kit_rc
  set_kit_dont_use
}

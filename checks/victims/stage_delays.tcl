# Stage delays with and without coupling

# Read one setting, failing the run where it is missing
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL  setup: $name is not set"
  exit 1
}

set level [setting VICTIM_LEVEL]
set mode [setting VICTIM_MODE func]
set path_count [setting VICTIM_PATHS 1]

# Read the kit, the layout and its coupled parasitics
if {[catch {
  source [file join [file dirname [info script]] .. .. flow common platform.tcl]
  foreach lib [setting VICTIM_LIBS] {
    read_liberty $lib
  }
  read_kit_lefs [setting VICTIM_LEFS]
  read_def [setting VICTIM_DEF]
  read_spef -keep_capacitive_coupling [setting VICTIM_SPEF]
  set ::env(SFE_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [setting VICTIM_SDC]
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}
set units_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts "victims: $level $mode, [llength [get_nets *]] nets"

# Turn an arrival or slew property into ps, or nothing if untimed
proc ps {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return [format %.3f $value]
}

proc edge_name {edge} {
  return [expr {$edge eq "^" ? "rise" : "fall"}]
}

# List each point of a path as pin, edge and arrival in ps
# A path from a register begins at its output, so its clock pin is put
# ahead, at the edge that reaches the output soonest after it.
proc path_points {path_end} {
  set points {}
  set start [[lindex [$path_end points] 0] pin]
  if {![get_property $start is_port]} {
    set start_arrival [expr {[[lindex [$path_end points] 0] arrival] * 1e12}]
    foreach pin [get_pins -of_objects [$start instance]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set best ""
      foreach edge {rise fall} {
        set arrival [ps [get_property $pin arrival_max_$edge]]
        if {$arrival ne "" && $arrival <= $start_arrival
            && ($best eq "" || $arrival > [lindex $best 2])} {
          set best [list $pin $edge $arrival]
        }
      }
      if {$best ne ""} {
        lappend points $best
      }
    }
  }
  foreach point [$path_end points] {
    lappend points [list [$point pin] [edge_name [$point edge]] [expr {[$point arrival] * 1e12}]]
  }
  return $points
}

# Time the chosen ends with the coupling term on
layout_coupling_timing
if {[info exists ::env(VICTIM_ENDS)] && $::env(VICTIM_ENDS) ne ""} {
  set path_ends {}
  foreach end $::env(VICTIM_ENDS) {
    set pins [get_pins -quiet $end]
    if {[llength $pins] != 1} {
      puts "FAIL  setup: no single pin $end"
      exit 1
    }
    lappend path_ends {*}[find_timing_paths -to $pins -path_delay max]
  }
} else {
  set path_ends [lrange [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
}
if {[llength $path_ends] == 0} {
  puts "FAIL  timing: no path was timed"
  exit 1
}
set coupled {}
foreach path_end $path_ends {
  lappend coupled [list [get_full_name [$path_end pin]] [ps [expr {[$path_end slack] * 1e12}]] \
    [path_points $path_end]]
}

# Split each path into stages, from a driver's input to the next pin
proc stages {points} {
  set stages {}
  for {set i 1} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] pin
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend stages $i
  }
  return $stages
}

# Record each aggressor's driver, windows and input
# An aggressor's window is its driver's earliest to latest arrival of each
# edge in this timing. The input is the one on its worst path of that edge,
# or where no data path passes, its first input (a clock buffer, say).
proc driver_input {pin edge} {
  set path_ends [find_timing_paths -${edge}_through $pin -path_delay max]
  if {[llength $path_ends] > 0} {
    set previous ""
    foreach point [[lindex $path_ends 0] points] {
      if {[$point pin] eq $pin && $previous ne ""} {
        return [list [$previous pin] [edge_name [$previous edge]]]
      }
      set previous $point
    }
  }
  foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
    return [list $input ""]
  }
  return {"" ""}
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_property [get_property $pin instance] ref_name]
      return [list $pin [expr {[string match *_ASAP7_* $cell] ? "cell" : "block"}] $cell]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return [list $port port ""]
    }
  }
  return {"" none ""}
}

set aggressor_file [open [setting VICTIM_AGGRESSORS] w]
puts $aggressor_file [join {level victim aggressor coupling_ff driver kind cell
  rise_input rise_input_edge rise_input_slew rise_min rise_max rise_slew
  fall_input fall_input_edge fall_input_slew fall_min fall_max fall_slew} \t]
set done {}
proc write_aggressors {victim_net} {
  global aggressor_file done level
  set victim [get_full_name $victim_net]
  if {[dict exists $done $victim]} {
    return
  }
  dict set done $victim 1
  dict for {name coupling} [dict get [layout_net_couplings $victim_net] nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    lassign [driver_of $net] pin kind cell
    set row [list $level $victim $name [format %.5f $coupling] \
      [expr {$pin eq "" ? "" : [get_full_name $pin]}] $kind $cell]
    foreach edge {rise fall} {
      lassign {"" "" ""} input input_edge slew
      if {$kind eq "cell"} {
        lassign [driver_input $pin $edge] input input_edge
        if {$input ne ""} {
          set slew [ps [get_property $input slew_max_[expr {$input_edge eq "" ? "rise" : $input_edge}]]]
          set input [get_full_name $input]
        }
      }
      if {$pin eq ""} {
        lappend row $input $input_edge $slew "" "" ""
        continue
      }
      lappend row $input $input_edge $slew [ps [get_property $pin arrival_min_$edge]] \
        [ps [get_property $pin arrival_max_$edge]] [ps [get_property $pin slew_max_$edge]]
    }
    puts $aggressor_file [join $row \t]
  }
}

# Write the aggressors of every stage while the coupling term is on
foreach path $coupled {
  set points [lindex $path 2]
  foreach i [stages $points] {
    write_aggressors [get_nets -of_objects [lindex $points $i 0]]
  }
}
close $aggressor_file

# Time the same paths with the coupling term off
layout_coupling_off
set stage_file [open [setting VICTIM_STAGES] w]
puts $stage_file [join {level endpoint slack_on slack_off victim driver cell input input_edge output_edge
  input_slew input_arrival output_arrival output_slew receiver receiver_cell delay_off delay_on
  coupling_delay length_um} \t]
set failures 0
foreach path $coupled {
  lassign $path endpoint slack_on points
  set through {}
  foreach point [lrange $points 1 end] {
    lassign $point pin edge
    lappend through -${edge}_through $pin
  }
  lassign [lindex $points 0] start start_edge
  set path_ends [find_timing_paths -${start_edge}_from $start {*}$through -path_delay max]
  if {[llength $path_ends] != 1} {
    puts "FAIL  timing: the path to $endpoint was not found with the coupling term off"
    incr failures
    continue
  }
  set path_end [lindex $path_ends 0]
  set uncoupled [path_points $path_end]
  set slack_off [ps [expr {[$path_end slack] * 1e12}]]
  if {[llength $uncoupled] != [llength $points]} {
    puts "FAIL  timing: the path to $endpoint has other pins with the coupling term off"
    incr failures
    continue
  }
  foreach i [stages $points] {
    lassign [lindex $points [expr {$i - 1}]] input input_edge input_on
    lassign [lindex $points $i] driver output_edge output_on
    lassign [lindex $points [expr {$i + 1}]] receiver receiver_edge receiver_on
    set input_off [lindex $uncoupled [expr {$i - 1}] 2]
    set receiver_off [lindex $uncoupled [expr {$i + 1}] 2]
    set net [get_nets -of_objects $driver]
    set wire [[sta::sta_to_db_net $net] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $units_per_micron}]
    set delay_off [expr {$receiver_off - $input_off}]
    set delay_on [expr {$receiver_on - $input_on}]
    puts $stage_file [join [list $level $endpoint $slack_on $slack_off [get_full_name $net] \
      [get_full_name $driver] [get_property [get_property $driver instance] ref_name] \
      [get_full_name $input] $input_edge $output_edge \
      [ps [get_property $input slew_max_$input_edge]] [format %.3f $input_on] [format %.3f $output_on] \
      [ps [get_property $driver slew_max_$output_edge]] [get_full_name $receiver] \
      [expr {[get_property $receiver is_port] ? "port" : [get_property [get_property $receiver instance] ref_name]}] \
      [format %.3f $delay_off] [format %.3f $delay_on] [format %.3f [expr {$delay_on - $delay_off}]] \
      [format %.2f $length]] \t]
  }
  puts "victims: $endpoint, slack $slack_on ps with the coupling term and $slack_off ps without"
}
close $stage_file
if {$failures > 0} {
  exit 1
}

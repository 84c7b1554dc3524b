# Crosstalk-aware timing of one level, or of both flat

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting CROSSTALK_LEVEL]
set mode [setting CROSSTALK_MODE]
set corner [setting CROSSTALK_CORNER]
set label "$level $mode $corner"
set ends_listed [setting CROSSTALK_ENDS]
set victims_listed [setting CROSSTALK_VICTIMS]

# Setup is judged at the slow corner and hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# A latch that borrows ends at a slack of zero, which sign-off reads as met
set met_limit -0.0005

set run_dir [setting CROSSTALK_RUN_DIR]
file mkdir $run_dir
set report [open [setting CROSSTALK_REPORT] w]
set facts [open [setting CROSSTALK_FACTS] w]
puts $report "Crosstalk-aware timing of $label, $check judged"
puts $report "Constraints [setting CROSSTALK_SDC]"

# Write one line of facts for the summary, tab separated
proc fact {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

# Stop the session with a reason
proc stop {message} {
  puts "FAIL  $::label: $message"
  fact error $message
  close $::facts
  exit 1
}

# Print a line of progress and keep it in the report
proc note {text} {
  puts "crosstalk: $::label, $text"
  puts $::report $text
}

# Read the layout's placement from a DEF: name -> {x y orientation}
proc def_components {def} {
  set file [open $def]
  set inside 0
  set found {}
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+\S+\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name x y orientation]} {
      dict set found $name [list $x $y $orientation]
    }
  }
  close $file
  if {!$inside} {
    stop "$def has no components"
  }
  return $found
}

# Read a DEF's die and its placed pins: die {x0 y0 x1 y1}, pins {name {layer x0 y0 x1 y1}}
proc def_outline {def} {
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    stop "$def has no die area"
  }
  set pins {}
  if {[regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    foreach entry [split [string map {"\n" " "} $section] ";"] {
      if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
        continue
      }
      if {[regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $entry -> layer a0 b0 a1 b1 x y orientation]} {
        if {$orientation ne "N"} {
          stop "pin $name of $def is placed $orientation, which the check does not turn"
        }
        dict set pins $name [list $layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
      }
    }
  }
  return [list [list $x0 $y0 $x1 $y1] $pins]
}

# Mirror flags of each DEF orientation, and its name in the database
set mirrors {N {0 0} FS {1 0} FN {0 1} S {1 1}}
set odb_orientations {N R0 FS MX FN MY S R180}

# Read the design
if {[catch {
  source [file join [file dirname [info script]] .. flow common platform.tcl]
  read_kit_lefs [setting CROSSTALK_LEFS]
  foreach lib [setting CROSSTALK_LIBS] {
    read_liberty $lib
  }
  if {$level eq "flat"} {
    read_verilog [setting CROSSTALK_PART_NETLIST]
    read_verilog [setting CROSSTALK_TOP_NETLIST]
    link_design -hier sfe_top
  } else {
    read_def [setting CROSSTALK_DEF]
  }
} message]} {
  stop "the design could not be read: $message"
}
set block [ord::get_db_block]

# Every cell but taps and fillers needs a timing model
set missing {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {![dict exists $missing $master] && [get_lib_cells -quiet */$master] eq ""} {
    dict set missing $master 1
  }
}
if {[dict size $missing] > 0} {
  stop "no timing model for [join [dict keys $missing] {, }]"
}
note "$cells cells"

# Place the flat design as the two layouts place it
# The router's coupling term reads where the cells, the die and the ports
# are, so a netlist without them times far milder than its layout. Each
# partition's cells are taken from its own layout into its place and
# orientation in the top's.
set parts {u_part0 u_part1 u_part2 u_part3}
if {$level eq "flat"} {
  foreach part $parts {
    set found [get_cells -quiet $part]
    if {[llength $found] != 1 || ![string match sfe_part* [get_property $found ref_name]]} {
      stop "the top netlist has no partition $part"
    }
  }
  set top_places [def_components [setting CROSSTALK_TOP_DEF]]
  set part_places [def_components [setting CROSSTALK_PART_DEF]]
  lassign [def_outline [setting CROSSTALK_TOP_DEF]] die top_pins
  lassign [def_outline [setting CROSSTALK_PART_DEF]] part_die
  lassign $part_die px0 py0 px1 py1
  set part_width [expr {$px1 - $px0}]
  set part_height [expr {$py1 - $py0}]
  $block setDieArea [odb::new_Rect {*}$die]

  set placed 0
  set unplaced {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[regexp {^(u_part[0-3])/(.*)$} $name -> part local]} {
      if {![dict exists $part_places $local]} {
        lappend unplaced $name
        continue
      }
      lassign [dict get $part_places $local] x y orientation
      lassign [dict get $top_places $part] origin_x origin_y part_orientation
      lassign [dict get $mirrors $part_orientation] flip_y flip_x
      if {$flip_x} {
        set x [expr {$px1 - ($x - $px0) - $width}]
      }
      if {$flip_y} {
        set y [expr {$py1 - ($y - $py0) - $height}]
      }
      set x [expr {$origin_x + $x - $px0}]
      set y [expr {$origin_y + $y - $py0}]
      if {$x < $origin_x || $y < $origin_y || $x + $width > $origin_x + $part_width || $y + $height > $origin_y + $part_height} {
        stop "$name lands outside $part at ($x, $y)"
      }
      lassign [dict get $mirrors $orientation] cell_y cell_x
      set orientation [dict get {{0 0} N {1 0} FS {0 1} FN {1 1} S} [list [expr {$cell_y ^ $flip_y}] [expr {$cell_x ^ $flip_x}]]]
    } elseif {[dict exists $top_places $name]} {
      lassign [dict get $top_places $name] x y orientation
    } else {
      lappend unplaced $name
      continue
    }
    $inst setOrient [dict get $odb_orientations $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  if {[llength $unplaced] > 0} {
    stop "[llength $unplaced] cells are in neither layout, such as [lrange $unplaced 0 4]"
  }

  # Place the top's ports
  set tech [ord::get_db_tech]
  set pins_placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $top_pins $name]} {
      stop "port $name has no pin in the top's layout"
    }
    lassign [dict get $top_pins $name] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop "pin $name is on an unknown layer $layer_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr pins_placed
  }
  note "placed $placed cells and $pins_placed ports from both layouts"
}

# Read the parasitics, coupling kept, the partition's once for each copy
proc read_parasitics {args} {
  if {$::level eq "flat"} {
    read_spef -keep_capacitive_coupling {*}$args [setting CROSSTALK_TOP_SPEF]
    foreach part $::parts {
      read_spef -keep_capacitive_coupling {*}$args -path $part [setting CROSSTALK_PART_SPEF]
    }
  } else {
    read_spef -keep_capacitive_coupling {*}$args [setting CROSSTALK_SPEF]
  }
}
if {[catch {read_parasitics} message]} {
  stop "the parasitics could not be read: $message"
}

# Time the inputs of a gate one by one, as sign-off's timer does
layout_separate_inputs

# Read the constraints with the clock tree built
# A level reads its constraints as sign-off's timer resolved them. The flat
# run reads the top's, as the flat check does, with the mode's variables
# from the environment.
set ::clock_tree_built 1
if {[catch {
  foreach file [setting CROSSTALK_SDC] {
    read_sdc $file
  }
} message]} {
  stop "the constraints could not be read: $message"
}

# Count the drivers without parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unparsed annotation report: $annotation"
}
fact annotation $unannotated $partial
note "$unannotated drivers have no parasitics and $partial have them in part"

# Worst slack, failing ends and total of one side
# The failing ends are read from the end report. Iterating over many path
# objects left the router's later path objects unreadable in a flat run.
proc figures {which} {
  set worst [worst_slack -$which]
  if {$worst > 1e20} {
    stop "no $which path was timed"
  }
  sta::with_output_to_variable text {report_checks -path_delay $which -slack_max $::met_limit \
    -group_path_count 10000000 -endpoint_path_count 1 -format end -digits 4}
  set failing {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^(max_delay|min_delay)/(setup|hold) group } $line]
        || [regexp {^\s*(Required|Endpoint)\s} $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    }
    if {![regexp {^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> name required actual slack]} {
      stop "unparsed end report line: $line"
    }
    if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
      dict set failing $name $slack
    }
  }
  set total 0.0
  foreach slack [dict values $failing] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total $failing]
}

# The points of a path as plain values
# The router's path objects can turn unreadable after later queries of the
# timing, so each is read out at once.
proc path_points {end} {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  return [dict create end [get_full_name [get_property $end endpoint]] \
    slack [get_property $end slack] required [get_property $end required] points $points]
}

# The worst ends of one side, one path each
proc worst_ends {which count} {
  set found {}
  foreach end [find_timing_paths -path_delay $which -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set raw [path_points $end]
    set name [dict get $raw end]
    if {![dict exists $found $name] || [dict get $raw slack] < [dict get $found $name slack]} {
      dict set found $name $raw
    }
  }
  set ranked [lsort -real -index 0 [lmap raw [dict values $found] {list [dict get $raw slack] $raw}]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Whether a pin takes a net's signal in, such as a cell input or an output port
proc is_load {pin} {
  set direction [get_property $pin direction]
  if {[$pin is_top_level_port]} {
    return [expr {$direction eq "output"}]
  }
  return [expr {$direction eq "input"}]
}

# Clock arrival at the register or memory that launches from a pin
# Of the arrivals of either edge at its clock pins, the launching one is
# the latest that comes before the pin's own arrival.
proc launch_arrival {pin arrival which} {
  set launch ""
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {![sta::is_clock $clock_pin]} {
      continue
    }
    foreach edge {rise fall} {
      set time [get_property $clock_pin arrival_${which}_$edge]
      if {[string is double -strict $time] && $time <= $arrival && ($launch eq "" || $time > $launch)} {
        set launch $time
      }
    }
  }
  return $launch
}

# A path's pins with their arrivals, and the stage of each net on it
# A stage runs from the input of the net's driver to the load on the path,
# so that it holds the driver's delay too. The first starts at the launching
# clock pin, or at the input port.
proc path_record {raw which} {
  set points {}
  foreach point [dict get $raw points] {
    lassign $point name arrival pin
    lappend points [list $name $arrival [is_load $pin] $pin]
  }
  if {[llength $points] < 2} {
    stop "a path to [dict get $raw end] has no stage"
  }
  lassign [lindex $points 0] start from_arrival load start_pin
  if {![$start_pin is_top_level_port]} {
    set clock_arrival [launch_arrival $start_pin $from_arrival $which]
    if {$clock_arrival ne ""} {
      set from_arrival $clock_arrival
    }
  }
  set launch $from_arrival
  set driver $start
  set stages {}
  foreach point [lrange $points 1 end] {
    lassign $point name arrival load pin
    if {!$load} {
      set driver $name
      continue
    }
    set net [get_nets -of_objects $pin]
    lappend stages [list $name [get_full_name $net] $driver [expr {$arrival - $from_arrival}]]
    set from_arrival $arrival
  }
  return [dict create end [dict get $raw end] start $start launch $launch \
    slack [dict get $raw slack] required [dict get $raw required] \
    pins [lmap point $points {lindex $point 0}] stages $stages]
}

# The same path, by its pins, in the timing as it now stands
# Where another edge through these pins is now the worst, that edge is
# compared.
proc same_path {record which} {
  set pins [dict get $record pins]
  set options [list -path_delay $which -to [get_pins -quiet [lindex $pins end]]]
  if {[lindex $options end] eq ""} {
    set options [list -path_delay $which -to [get_ports [lindex $pins end]]]
  }
  foreach name [lrange $pins 0 end-1] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    lappend options -through $object
  }
  set found [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] != 1} {
    stop "the path to [lindex $pins end] through [llength $pins] pins is gone"
  }
  return [path_record [path_points [lindex $found 0]] $which]
}

# Coupling of a net from the parasitics: {total coupled aggressors}
# A coupling whose other end names no net of the design, such as one to a
# net that the flat hierarchy names from the partition's side, counts as an
# unnamed aggressor.
proc couplings {net} {
  if {[catch {layout_net_couplings $net} found]} {
    stop "no coupling report of $net: $found"
  }
  set aggressors [lmap {name value} [dict get $found nets] {list $name $value}]
  set unnamed [dict get $found unnamed]
  if {$unnamed > 0.0} {
    lappend aggressors [list unnamed $unnamed]
  }
  return [list [dict get $found total] [expr {[dict get $found coupled] + $unnamed}] \
    [lsort -real -decreasing -index 1 $aggressors]]
}

# Wire length of a net in um, where the layout holds its wires
proc wire_length {net} {
  if {$::level eq "flat"} {
    return -
  }
  set db [sta::sta_to_db_net [get_nets $net]]
  if {$db eq "NULL" || [$db getWire] eq "NULL"} {
    return -
  }
  return [format %.1f [expr {[[$db getWire] getLength] / double([$::block getDbUnitsPerMicron])}]]
}

# Master of the cell that owns a pin, or "port"
proc pin_cell {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Print the worst ends of the judged side
proc list_ends {title records} {
  puts $::report "\n$title\n"
  puts $::report [format "%10s  %-60s %s" "slack ps" end start]
  foreach record $records {
    puts $::report [format "%10.1f  %-60s %s" [dict get $record slack] [dict get $record end] [dict get $record start]]
  }
}

# Compare the worst paths of a run with the same paths in the control
# timing, net by net
# The delay that coupling adds is a later late edge or an earlier early
# one. A stage also gains from the slower edge that comes into its driver.
proc victims {title records controls which} {
  set sign [expr {$which eq "max" ? 1.0 : -1.0}]
  set by_net {}
  puts $::report "\n$title, path by path\n"
  puts $::report [format "%-50s %9s %9s %9s %9s" end "slack" "control" "launch" "capture"]
  foreach record $records control $controls {
    set launch [expr {[dict get $record launch] - [dict get $control launch]}]
    set capture [expr {[dict get $record required] - [dict get $control required]}]
    puts $::report [format "%-50s %9.1f %9.1f %+9.1f %+9.1f" [dict get $record end] [dict get $record slack] \
      [dict get $control slack] $launch $capture]
    foreach stage [dict get $record stages] base [dict get $control stages] {
      lassign $stage load net driver delay
      lassign $base base_load base_net base_driver base_delay
      if {$load ne $base_load} {
        stop "the control path to [dict get $record end] has other pins"
      }
      set added [expr {$sign * ($delay - $base_delay)}]
      if {![dict exists $by_net $net] || $added > [lindex [dict get $by_net $net] 0]} {
        dict set by_net $net [list $added $base_delay $delay $driver $load [dict get $record end]]
      }
    }
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {net entry} $by_net {list $net [lindex $entry 0]}]]
  set listed {}
  puts $::report "\n$title, the nets that it slows most\n"
  puts $::report "Stage delays in ps from the driver's input to the load on the path, wire in um, capacitance in fF"
  puts $::report [format "%-36s %7s %8s %8s %7s %8s %7s  %-28s %-28s %s" net added control coupled wire \
    coupling total driver load aggressors]
  foreach pair [lrange $ranked 0 [expr {$::victims_listed - 1}]] {
    lassign $pair net added
    lassign [dict get $by_net $net] added base_delay delay driver load end
    lassign [couplings $net] total coupled aggressors
    set named [join [lmap entry [lrange $aggressors 0 2] {format "%s %.2f" {*}$entry}] ", "]
    set length [wire_length $net]
    puts $::report [format "%-36s %+7.1f %8.1f %8.1f %7s %8.2f %7.2f  %-28s %-28s %s" $net $added $base_delay $delay \
      $length $coupled $total "$driver ([pin_cell $driver])" "$load ([pin_cell $load])" $named]
    lappend listed [list $net $added $base_delay $delay $length $coupled $total $driver [pin_cell $driver] \
      $load [pin_cell $load] $named $end]
  }
  return $listed
}

# One run of the timing: figures, worst ends and their paths
proc run_figures {name} {
  set records [lmap end [worst_ends $::side $::ends_listed] {path_record $end $::side}]
  lassign [figures $::side] worst total failing
  set other [worst_slack -[dict get {max min min max} $::side]]
  fact $name $::check [format %.4f $worst] [format %.4f $total] [dict size $failing] [format %.4f $other]
  note [format "%s: worst %s %.2f ps, total %.1f ps, %d ends fail; worst %s %.2f ps" $name $::check $worst \
    $total [dict size $failing] [dict get {setup hold hold setup} $::check] $other]
  set failing_file [open $::run_dir/$name.failing w]
  dict for {end slack} $failing {
    puts $failing_file [format "%s\t%.4f" $end $slack]
  }
  close $failing_file
  return [list $worst $records]
}

# Control: the router's timing with the coupling term off
lassign [run_figures control] control_worst control_records
list_ends "Control: worst $check ends" $control_records

# Crosstalk-aware: the coupling term on
layout_coupling_timing
lassign [run_figures coupled] coupled_worst coupled_records
list_ends "Crosstalk-aware: worst $check ends" $coupled_records

# Term off again, which must give the control back
layout_coupling_off
set back [worst_slack -$side]
fact term_off $check [format %.4f $back]
if {abs($back - $control_worst) > 0.01} {
  stop [format "the timing with the term off again gives %.3f ps against the control's %.3f ps" $back $control_worst]
}
set coupled_controls [lmap record $coupled_records {same_path $record $side}]
set coupled_victims [victims "Crosstalk-aware" $coupled_records $coupled_controls $side]

# Keep the wire capacitance of the victims before the screen
proc wire_range {net} {
  sta::with_output_to_variable text {report_net -digits 4 $net}
  if {![regexp {Wire capacitance: (\S+?)(?:-(\S+))?\n} $text -> low high]} {
    stop "unparsed net report of $net"
  }
  if {$high eq ""} {
    set high $low
  }
  return [list $low $high]
}
set probed {}
foreach victim [lrange $coupled_victims 0 4] {
  set net [lindex $victim 0]
  lassign [couplings $net] total coupled
  if {$coupled > 0.0} {
    dict set probed $net [list $coupled {*}[wire_range $net]]
  }
}

# Screen: every coupling grounded at twice its value for late edges and at
# none for early ones, with no timing windows
if {[catch {
  read_parasitics -max -coupling_reduction_factor 2
  read_parasitics -min -coupling_reduction_factor 0
} message]} {
  stop "the screen's parasitics could not be read: $message"
}

# See that the screen took twice and none of each victim's coupling
set probes 0
dict for {net entry} $probed {
  lassign $entry coupled low high
  lassign [wire_range $net] screen_low screen_high
  set late_error [expr {$screen_high - ($high + $coupled)}]
  set early_error [expr {$screen_low - ($low - $coupled)}]
  fact screen_load $net $coupled $low $high $screen_low $screen_high
  if {abs($late_error) > 0.002 || abs($early_error) > 0.002} {
    stop [format "the screen did not take the coupling of %s at two and zero times: %.4f fF coupled, wire %.4f-%.4f fF, screened %.4f-%.4f fF" \
      $net $coupled $low $high $screen_low $screen_high]
  }
  incr probes
}
if {$probes == 0} {
  stop "no victim with coupling to see the screen's reading on"
}
note "the screen took twice and none of the coupling on $probes victims"

lassign [run_figures screen] screen_worst screen_records
list_ends "Screen: worst $check ends" $screen_records

# Compare the screen's paths with the control, on the plain parasitics again
if {[catch {read_parasitics} message]} {
  stop "the parasitics could not be read again: $message"
}
set again [worst_slack -$side]
if {abs($again - $control_worst) > 0.01} {
  stop [format "the plain parasitics read again give %.3f ps against the control's %.3f ps" $again $control_worst]
}
set screen_controls [lmap record $screen_records {same_path $record $side}]
set screen_victims [victims "Screen" $screen_records $screen_controls $side]

# Facts of the victims for the summary
foreach {name listed} [list coupled $coupled_victims screen $screen_victims] {
  foreach victim $listed {
    fact victim $name {*}$victim
  }
}
foreach {name records} [list control $control_records coupled $coupled_records screen $screen_records] {
  foreach record $records {
    fact end $name [dict get $record end] [format %.4f [dict get $record slack]] [dict get $record start]
  }
}

fact done
close $facts
close $report
puts "crosstalk: $label finished"
exit 0

# Power estimate of a top layout

# Times a routed DEF with the libraries, port loads and activity of an
# earlier sign-off run of the top (ACTIVITY_FROM, its folder), on wires
# extracted here. Cells that the earlier run did not have get activity
# propagated from their inputs, which reads a new layout low, so compare
# layouts by the change in the estimate and judge them by sign-off's power.
proc fail {message} {
  puts "FAIL  power estimate: $message"
  exit 1
}
foreach name {EST_DEF ACTIVITY_FROM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff_dir $::env(ACTIVITY_FROM)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set part_lef [expr {[info exists ::env(PART_LEF)] ? $::env(PART_LEF) : "build/sfe_part/sfe_part.lef"}]
foreach path [list $::env(EST_DEF) $signoff_dir/power/power.tcl $signoff_dir/power/ports.sdc \
    $signoff_dir/activity/activity.tcl $part_lef] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# Take the earlier run's libraries
set file [open $signoff_dir/power/power.tcl]
set text [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
  fail "no library list in $signoff_dir/power/power.tcl"
}

# Read the layout
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_lef $part_lef
foreach lib $libs {
  read_liberty [string trim $lib \"]
}
read_def $::env(EST_DEF)
source [file join $platform_dir setRC.tcl]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]

# Set loads, clocks and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# Stop where the activity is not this design's
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power estimate: %d of %d pins (%.1f %%) take the earlier run's activity" $annotated $pins $share]
if {$share < 50.0} {
  fail "under half the pins take the earlier run's activity, so it is not this design's"
}
report_power

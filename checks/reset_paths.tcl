# Reset paths of the top in scan modes

# Gives the worst setup and hold slack of the paths from rst_n in shift and
# capture at SS and FF, on the signed stage's extracted wires without the
# coupling of neighbours, as sign-off times them.
source [file join flow sfe_top setup.tcl]
source [file join $flow_dir eco eco.tcl]
set stage [flow_env CHECK_STAGE eco]
set modes {shift capture}
if {[catch {
  eco_open $stage $macro_libs $modes
  layout_coupling_off
  layout_extract_for_timing
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}

# Report each mode and corner
puts [format "%-8s %-7s %-6s %9s %6s  %s" mode corner check slack ends worst]
set failed 0
foreach mode $modes {
  foreach corner {slow fast} {
    foreach check {max min} {
      set paths [find_timing_paths -path_delay $check -scenes ${mode}_$corner -from [get_ports rst_n] -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts "FAIL  no path from rst_n in ${mode}_$corner ($check)"
        set failed 1
        continue
      }
      set worst [lindex $paths 0]
      set slack [get_property $worst slack]
      puts [format "%-8s %-7s %-6s %9.1f %6d  %s" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] \
              $slack [llength $paths] [get_full_name [get_property $worst endpoint]]]
      if {$slack < 0} {
        set failed 1
      }
    }
  }
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed

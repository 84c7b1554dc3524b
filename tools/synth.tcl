# Synthesis of one level

# The make include passes every setting in the environment.
set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
puts "synth: $top into $out"

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYN_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYN_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells
# Flops without a scan twin are barred because the layout swaps every
# DFFHQN for an SDFH after the floorplan. Scan flops and clock gates are
# barred as the platform does; the clock gates that the RTL places stay.
set_dont_use $::env(SYN_DONT_USE)

# Read the RTL
set boxes {}
foreach box $::env(SYN_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYN_FILES)

# Keep registers as the RTL names them
# Equal and constant registers stay, and none holds its complement, so the
# register-by-register checks against the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYN_RESETS)

# Read the constraints
read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)

# Map
file delete -force $out/stages
synthesize -effort $::env(SYN_EFFORT) -stages $out/stages

# Report
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/limits.txt
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"

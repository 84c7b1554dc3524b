# Constraints of one sign-off mode at one corner, written out

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
  return $::env($name)
}

set design [setting HANDOFF_LEVEL]

# Read the corner, the netlist and its parasitics
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [setting HANDOFF_NETLIST]
link_design $design
read_spef [setting HANDOFF_SPEF]

# Read the mode's constraints with the clock tree built
# The mode's own variables come from the environment. The port budgets
# count from the register nearest the mean clock arrival at this corner,
# as in sign-off, so each corner gets its own file.
set ::clock_tree_built 1
set ::env(SFE_NO_DRIVERS) 0
foreach file [setting HANDOFF_SDC] {
  read_sdc $file
}
report_wns
report_worst_slack -min

# Write them out
set sdc [setting HANDOFF_OUT]
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"

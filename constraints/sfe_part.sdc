# Caliper-SFE partition constraints

# Times in ps, loads in fF. SFE_MODE picks func, shift, capture or mbist.
# Left unset it gives the layout's mode, in which every test input is free.
if {[info exists ::env(SFE_MODE)]} {
  set mode $::env(SFE_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "sfe_part.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  # 1.2 GHz grade
  set clk_period 833.333
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition limit of the specification (Clocks and modes), 80 ps at
# every corner and in every mode, the layout's own mode included.
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls by mode
switch $mode {
  func -
  mbist -
  capture {
    # Hold scan off in functional use, while BIST runs and in capture
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Leave scan_en free and timed; the partition has no test-mode pin, since
    # its reset comes registered from the top and its clock gates take scan_en
  }
}

# Drivers and loads
if {![info exists ::env(SFE_NO_DRIVERS)] || !$::env(SFE_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Page buffer macros
# Derate the macros by 10% because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Partition ports
# The top registers every partition port next to the partition's edge, and
# the partition registers it just inside, so a port path is one
# register-to-register cycle with a short wire at each end. Each side gets
# half the period, 416.667 ps at speed and 5000 ps in shift. In shift the half
# cycle also matches the lockup latch at the top, which passes scan data on
# the falling edge.
set port_budget [expr {0.5 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core_edge -max $port_budget $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max $port_budget [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

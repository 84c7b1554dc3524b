# Caliper-SFE top constraints

# Times in ps, loads in fF. SFE_MODE picks func, shift, capture, mbist or
# tap. Left unset it gives the layout's mode, in which every test input is
# free, so that shift paths and the scan_en tree are repaired at speed.
if {[info exists ::env(SFE_MODE)]} {
  set mode $::env(SFE_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist tap}} {
  error "sfe_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  # 1.2 GHz grade
  set clk_period 833.333
}
create_clock -name clk -period $clk_period [get_ports clk]

# TAP clock
set tck_period 40000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition limit of the specification (Clocks and modes), 80 ps at
# every corner, in the layout's mode too, so that the tree is built to it
set_max_transition -clock_path 80 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls by mode
switch $mode {
  func {
    # Hold scan off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Hold the test mode off, so the reset runs through its synchronizer
    set_case_analysis 0 [get_ports scan_mode]
    # Hold the TAP in reset, as it is in functional use
    set_case_analysis 0 [get_ports trst_n]
  }
  shift {
    # Take the core reset from the pin; scan_en stays timed, and opens the clock gates
    set_case_analysis 1 [get_ports scan_mode]
  }
  capture {
    # Capture with scan_en low
    set_case_analysis 0 [get_ports scan_en]
    # Keep the core reset under pin control while capturing
    set_case_analysis 1 [get_ports scan_mode]
  }
  mbist -
  tap {
    # Hold scan off while BIST or the TAP runs
    set_case_analysis 0 [get_ports scan_en]
    # Hold the test mode off while BIST or the TAP runs
    set_case_analysis 0 [get_ports scan_mode]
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

# SRAM macros
# Derate the macros by 10% because their Liberty has a typical view only.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set tap_edge [at_mean_arrival tck]

# Page stream, north
set page_inputs [get_ports {page_tdata page_tvalid page_tlast page_tdest page_tuser}]
set_input_delay {*}$core_edge -max 450 $page_inputs
set_input_delay {*}$core_edge -min 0 $page_inputs
set_output_delay {*}$core_edge -max 450 [get_ports page_tready]
set_output_delay {*}$core_edge -min 0 [get_ports page_tready]

# Fetch requests, north
set fetch_outputs [get_ports {fetch_valid fetch_column fetch_group fetch_dest fetch_beats}]
set_output_delay {*}$core_edge -max 400 $fetch_outputs
set_output_delay {*}$core_edge -min 0 $fetch_outputs
set_input_delay {*}$core_edge -max 400 [get_ports fetch_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fetch_ready]

# Bitmaps, south
set bitmap_outputs [get_ports {bitmap_tdata bitmap_tvalid bitmap_tlast bitmap_tuser}]
set_output_delay {*}$core_edge -max 500 $bitmap_outputs
set_output_delay {*}$core_edge -min 0 $bitmap_outputs
set_input_delay {*}$core_edge -max 500 [get_ports bitmap_tready]
set_input_delay {*}$core_edge -min 0 [get_ports bitmap_tready]

# Scan, west
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]

# The tester holds scan_mode for a whole test, and every sign-off mode holds
# it by case analysis, so no path from it runs at speed. Keep the layout's
# mode, which leaves it free, from timing it so.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_mode]
}

# scan_en changes only at shift speed, and only shift mode leaves it free,
# at a 10 ns period. Give its paths ten core cycles in the layout's mode
# too, with hold on the launching edge as in shift mode, so that placement
# does not chase an at-speed scan_en that no mode has.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# TAP, west
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max $tap_budget [get_ports tdo*]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo*]

# Resets
# With scan_mode high the reset selector passes rst_n straight to the core
# reset, which is data to the top's registers, so the tester drives it like
# the scan inputs. Time it against clk with their budget and keep its hold
# check in shift and capture, and in the layout's mode, which leaves
# scan_mode free. Synthesis (SFE_SYNTHESIS set) reads the layout's mode
# with rst_n bounded as in func mode: it has no wires and no clock tree,
# which decide these paths, and a netlist mapped with them timed took some
# 100 um2 more hold cells at the top's route stage than one mapped without,
# under the same layout constraints. Placement and every later stage time
# them from this file as it stands.
set synthesis [expr {[info exists ::env(SFE_SYNTHESIS)] && $::env(SFE_SYNTHESIS) ne ""}]
if {$mode in {shift capture} || ($mode eq "flow" && !$synthesis)} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
} else {
  # Elsewhere only the synchronizer's first stage samples rst_n, which
  # changes at any time. Bound it to one core cycle and drop its hold check.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
# trst_n clears the TAP asynchronously. Bound it to the TAP ports' budget and
# drop its hold check.
set_max_delay $tap_budget -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# Every bit that crosses passes a two-stage synchronizer or is captured
# behind one. Bound each crossing to one core cycle, so a captured word is
# settled before its qualifier, and drop the hold check that has no meaning
# between unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

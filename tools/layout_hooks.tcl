# Router hooks of the layout

# Leave out the router's crosstalk cures
# Its repairs else buffer nets that run into or over the hardened blocks for
# sharper edges, which no limit of the specification asks for and sign-off
# does not judge. In release 1.1 they put 3,348 buffers into the top on
# global routes alone. The setting is kept in the database, so the
# floorplan sets it for every later stage.
proc layout_skip_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# Route nets on a range of layers
proc layout_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Price power in placement and repair
# Registers are then drawn together by clock and their clock pins priced,
# which shortens the leaves of the tree.
proc layout_price_power {} {
  set_signoff_parts -clock_power 1
  set_opt_config -area_per_power 1
}

# Options of the router's own tree builder
# The tree takes buffers only, and the builder's skew target is given
# beside the stock clustering options, which the flow passes itself.
proc layout_tree_options {max_skew} {
  return [list -no_inverters -max_skew $max_skew]
}

# Keep a buffer at every port
# Later repairs then leave the port buffers that buffer_ports inserts.
proc layout_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Extraction
# The router extracts with a rules file set beforehand, and -for_timing
# annotates the timer as it goes.
proc layout_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc layout_extract_for_timing {} {
  extract_parasitics -for_timing
}

# Check the routed wires without routing
proc layout_check_route {report} {
  detailed_route -check_only -output_drc $report
}

# Time with the coupling of switching neighbours
# The aggressors' timing windows decide which neighbours switch together.
# The router's fitted terms, which have no basis in the wires, stay out, so
# that with the coupling part off its timing is sign-off's. The setting is
# kept in the database and reaches every later stage and repair.
proc layout_coupling_timing {} {
  set_signoff_aim -coupling 2
  set_signoff_parts -fitted_terms 0
}

# Leave the coupling part out again, everything else as above
proc layout_coupling_off {} {
  set_signoff_parts -crosstalk_terms 0
}

# Take the coupling part in again after layout_coupling_off
proc layout_coupling_on {} {
  set_signoff_parts -crosstalk_terms 1
}

# Spacing rule for long late nets
# Setup repair on global routes gives a long net that misses through its
# coupling a rule that keeps the next tracks free, where tracks are left.
proc layout_space_late_nets {} {
  set_opt_config -wide_late_nets 1
}

# Coupling of a net to its neighbours
# Returns a dict with the net's total and coupled capacitance and, under
# nets, each neighbour's coupling, all in fF, as read from the parasitics.
proc layout_net_couplings {net} {
  with_output_to_variable text {
    report_net_couplings -digits 6 $net
  }
  set couplings {}
  set neighbours {}
  foreach line [split $text \n] {
    if {[regexp {^Net (\S+): ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+), unnamed ([0-9.eE+-]+)$} $line \
           -> name total coupled unnamed]} {
      dict set couplings total $total
      dict set couplings coupled $coupled
      dict set couplings unnamed $unnamed
    } elseif {[regexp {^  (\S+) ([0-9.eE+-]+)$} $line -> name value]} {
      dict set neighbours $name $value
    } elseif {[string trim $line] ne ""} {
      error "layout_net_couplings: unparsed line '$line'"
    }
  }
  if {![dict exists $couplings total]} {
    error "layout_net_couplings: no total for [get_full_name $net]"
  }
  dict set couplings nets $neighbours
  return $couplings
}

# Price of speed in area
# Repair spends up to this many percent of area on 1 % of the period far
# from the target; near it the router raises the price itself.
proc layout_price_period {percent} {
  set_opt_config -area_per_period $percent
}

# Time the inputs of a gate that carry one signal one by one
# The router times them as switching together by default; sign-off's timer
# takes them one by one, and the control run must read what sign-off reads.
proc layout_separate_inputs {} {
  set_joint_inputs 0
}

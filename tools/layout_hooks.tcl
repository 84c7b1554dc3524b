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

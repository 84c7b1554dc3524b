# Layout picture

source [file join [file dirname [info script]] platform.tcl]

# Read the layout
read_kit_lefs [flow_env PICTURE_LEFS " "]
read_def [file normalize [flow_env PICTURE_DEF]]

# Highlight nets and cells by name, where PICTURE_NETS and PICTURE_CELLS
# give patterns
set highlight_nets [flow_env PICTURE_NETS none]
set highlight_cells [flow_env PICTURE_CELLS none]
if {$highlight_nets ne "none"} {
  foreach pattern $highlight_nets {
    select -type Net -name $pattern -highlight 0
  }
}
if {$highlight_cells ne "none"} {
  foreach pattern $highlight_cells {
    select -type Inst -name $pattern -highlight 1
  }
}
# Highlight the nets of one non-default rule, where PICTURE_RULE_NETS names it
set rule_name [flow_env PICTURE_RULE_NETS none]
if {$rule_name ne "none"} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
      select -type Net -name [$net getName] -highlight 2
      incr ruled
    }
  }
  puts "picture: $ruled nets of the rule $rule_name highlighted"
}
set picture_area {}
if {[flow_env PICTURE_AREA none] ne "none"} {
  set picture_area [list -area [flow_env PICTURE_AREA]]
}

# Draw cells, macros and pins, and the signal wires of a routed layout
# when PICTURE_WIRES is 1; supply wires and fill are left out either way
# Show the routing blockages too when PICTURE_OBSTRUCTIONS is 1
set blockage_options {}
if {[flow_env PICTURE_OBSTRUCTIONS 0]} {
  set blockage_options [list -display_option {Blockages/Routing true} -display_option {Blockages/Placement true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false}]
}
if {[llength $blockage_options]} {
  save_image -resolution [flow_env PICTURE_RESOLUTION 0.1] {*}$picture_area {*}$blockage_options [flow_env PICTURE_PNG]
} elseif {[flow_env PICTURE_WIRES 0]} {
  save_image -resolution [flow_env PICTURE_RESOLUTION 0.1] {*}$picture_area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} [flow_env PICTURE_PNG]
} else {
  save_image -resolution [flow_env PICTURE_RESOLUTION 0.1] {*}$picture_area -display_option {Nets/* false} [flow_env PICTURE_PNG]
}

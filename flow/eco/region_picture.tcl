# Picture of a changed region

source [file join [file dirname [info script]] .. common platform.tcl]

# Read the layout
read_kit_lefs [flow_env PICTURE_LEFS " "]
read_def [file normalize [flow_env PICTURE_DEF]]

# Highlight the changed nets and cells
# Selection needs the graphical session, so this script runs under
# openroad -gui with QT_QPA_PLATFORM=offscreen and ends with exit.
foreach net [flow_env PICTURE_NETS " "] {
  select -type Net -name $net -highlight 0
}
foreach pattern [flow_env PICTURE_CELLS " "] {
  select -type Inst -name $pattern -highlight 1
}

# Draw the region with only the highlighted wires
save_image -area [flow_env PICTURE_AREA] -resolution [flow_env PICTURE_RESOLUTION 0.02] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/Fill\ cell false} [flow_env PICTURE_PNG]
puts "picture: [flow_env PICTURE_PNG]"
exit

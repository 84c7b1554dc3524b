# Layout picture

source [file join [file dirname [info script]] platform.tcl]

# Read the layout
read_kit_lefs [flow_env PICTURE_LEFS " "]
read_def [file normalize [flow_env PICTURE_DEF]]

# Draw cells, macros and pins without the supply and signal wires
save_image -resolution [flow_env PICTURE_RESOLUTION 0.1] -display_option {Nets/* false} [flow_env PICTURE_PNG]

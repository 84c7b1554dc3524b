# Test pairs across the boundary keep-out

source [file join [file dirname [info script]] .. .. flow common platform.tcl]
set work [flow_env KEEPOUT_DIR]
set widths [flow_env KEEPOUT_WIDTHS]
set layers [flow_env KEEPOUT_LAYERS]
set length [flow_env KEEPOUT_LENGTH]

# Read the technology
read_kit_lefs {}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Draw one pair of each layer and width
# A partition wire stands W tracks inside its edge and a top wire W tracks
# outside it, so their centres are 2 W + 1 tracks apart. The pairs stand
# 8 um apart, far enough not to couple to each other.
set pins {}
set nets {}
set slot 0
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  if {$pitch == 0} {
    set pitch [expr {[$layer getWidth] + [$layer getSpacing]}]
  }
  puts "keepout: pitch $layer_name [expr {double($pitch) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]"
  set half [expr {[$layer getWidth] / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  foreach width $widths {
    incr slot
    set base [expr {($slot * 8 * $dbu / $pitch) * $pitch}]
    set start [expr {4 * $dbu}]
    set end [expr {$start + round($length * $dbu)}]
    foreach side {partition top} offset [list 0 [expr {(2 * $width + 1) * $pitch}]] {
      set name ${layer_name}_${width}_$side
      set across [expr {$base + $offset}]
      if {$vertical} {
        set from "$across $start"
        set to "$across $end"
        set segment "( $across $start ) ( * $end )"
      } else {
        set from "$start $across"
        set to "$end $across"
        set segment "( $start $across ) ( $end * )"
      }
      lappend pins "- ${name}_in + NET $name + DIRECTION INPUT + USE SIGNAL\n  + LAYER $layer_name ( -$half -$half ) ( $half $half ) + PLACED ( $from ) N ;"
      lappend pins "- ${name}_out + NET $name + DIRECTION OUTPUT + USE SIGNAL\n  + LAYER $layer_name ( -$half -$half ) ( $half $half ) + PLACED ( $to ) N ;"
      lappend nets "- $name ( PIN ${name}_in ) ( PIN ${name}_out ) + USE SIGNAL\n  + ROUTED $layer_name $segment ;"
    }
  }
}
set die [expr {($slot + 2) * 8 * $dbu}]
set def [file join $work pairs.def]
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN pairs ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die $die ) ;"
puts $file "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $file
puts "keepout: [llength $nets] wires in $def"

# Extract with the kit's rules, as sign-off does
# Couplings down to 0.001 fF are kept, since sign-off's 0.1 fF would ground
# the small ones of the wider gaps.
read_def $def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_env KEEPOUT_RULES] -coupling_threshold 0.001
write_spef [file join $work pairs.spef]
puts "keepout: parasitics in [file join $work pairs.spef]"

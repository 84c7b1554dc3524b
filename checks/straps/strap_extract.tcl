# Partition extraction under the top's straps

# Read one setting, failing the run where it is missing
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL  setup: $name is not set"
  exit 1
}

# Read the partition's layout
if {[catch {
  source [file join [file dirname [info script]] .. .. flow common platform.tcl]
  read_kit_lefs [list [file join $lef_dir fakeram7_64x256.lef]]
  read_def [setting STRAPS_PART_DEF]
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}
set block [ord::get_db_block]
set copy [setting STRAPS_COPY none]

# Lay the straps of one copy over the partition as its own supply metal
if {$copy ne "none"} {
  set layer_name [setting STRAPS_LAYER]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set handle [open [setting STRAPS_SHAPES]]
  gets $handle header
  set wires {}
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name orient net_name x1 y1 x2 y2
    if {$name ne $copy} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts "FAIL  straps: the partition has no supply net $net_name"
      exit 1
    }
    if {![dict exists $wires $net_name]} {
      dict set wires $net_name [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create [dict get $wires $net_name] $layer $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $handle
  if {$count == 0} {
    puts "FAIL  straps: no strap of $copy in [setting STRAPS_SHAPES]"
    exit 1
  }
  puts "straps: $count $layer_name straps of $copy laid over the partition"
}

# Extract with the kit's rules, couplings kept as sign-off keeps them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting STRAPS_RULES] -coupling_threshold 0.1
write_spef [setting STRAPS_SPEF]
puts "straps: parasitics of $copy in [setting STRAPS_SPEF]"

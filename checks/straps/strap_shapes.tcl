# Top straps over each partition copy

# Read one setting, failing the run where it is missing
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  setup: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the top's layout with the partition's abstract
if {[catch {
  source [file join [file dirname [info script]] .. .. flow common platform.tcl]
  set memories {fakeram_256x128 fakeregfile_64x64}
  read_kit_lefs [concat [lmap macro $memories {file join $lef_dir $macro.lef}] [list [setting STRAPS_PART_LEF]]]
  read_def [setting STRAPS_TOP_DEF]
} message]} {
  puts "FAIL  setup: $message"
  exit 1
}
set block [ord::get_db_block]
set layer_name [setting STRAPS_LAYER]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  puts "FAIL  setup: no layer $layer_name"
  exit 1
}

# Map a point of the top into a copy's own coordinates
# A mirrored copy (MX is DEF's FS, MY its FN) counts from its far edge.
proc own_coordinates {box orient x y} {
  set dx [expr {$x - [$box xMin]}]
  set dy [expr {$y - [$box yMin]}]
  if {$orient in {MY R180}} {
    set dx [expr {[$box getDX] - $dx}]
  }
  if {$orient in {MX R180}} {
    set dy [expr {[$box getDY] - $dy}]
  }
  return [list $dx $dy]
}

# Write each strap's part over a copy in that copy's own coordinates
set out [open [setting STRAPS_SHAPES] w]
puts $out [join {copy orient net x1 y1 x2 y2} \t]
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfe_part"} {
    continue
  }
  incr copies
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "FAIL  straps: [$inst getName] is turned ($orient), which this script does not map"
    exit 1
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        set x1 [expr {max([$shape xMin], [$box xMin])}]
        set y1 [expr {max([$shape yMin], [$box yMin])}]
        set x2 [expr {min([$shape xMax], [$box xMax])}]
        set y2 [expr {min([$shape yMax], [$box yMax])}]
        if {$x1 >= $x2 || $y1 >= $y2} {
          continue
        }
        lassign [own_coordinates $box $orient $x1 $y1] a1 b1
        lassign [own_coordinates $box $orient $x2 $y2] a2 b2
        puts $out [join [list [$inst getName] $orient [$net getName] \
          [expr {min($a1, $a2)}] [expr {min($b1, $b2)}] [expr {max($a1, $a2)}] [expr {max($b1, $b2)}]] \t]
        incr count
      }
    }
  }
  puts "straps: [$inst getName] ([$inst getOrient]), $count $layer_name shapes over it"
  if {$count == 0} {
    puts "FAIL  straps: no $layer_name strap over [$inst getName]"
    exit 1
  }
}
close $out
if {$copies == 0} {
  puts "FAIL  straps: no partition copy in the top"
  exit 1
}

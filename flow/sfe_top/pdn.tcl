# Top power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan $macro_libs

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid and the straps over the whole die
# M5 and M6 serve the top's own rows and stop at the partitions. M7 runs over
# the top region and the channels, and the macro grids below lay it over the
# partitions and the alignment memories. M8 and M9 carry the
# bumps' current. Cut pitches on V6, V7 and V8 keep the via arrays to the
# deck's cut spacing. M8 and M9 straps are 2 um wide (their widest) in pairs
# every 6 um, because 1.6 um pairs every 8 um read 3.1% of drop in the top's
# whole sign-off against its 2.0%. Straps 1 um wide and more need 1 um of
# spacing over a long run.
# M7 pairs stand every 5.4 um. A partition's current leaves along its
# 0.288 um M6 pins to the nearest M7 crossing, and at 10.8 um that stretch
# alone took 9 of the 15.9 mV under each partition; the memories' current
# climbs through M6 the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lay M7 pairs every 2.7 um over the partitions and land them on the M6 pins
# No top signal runs on M7 over a partition, so the pitch there is half the
# core grid's, which halves the run of a partition's current along its M6
# pins to the next M7 crossing. A macro grid with straps of its own takes
# the place of the core grid's straps over the partition and its halo, so it
# also joins them to M8. Its offset counts from each partition's lower left
# corner, whatever the orientation. The grid spans the partition's supply
# pins rather than its outline, because straps that reach the die's edge,
# where the south partitions stand, become supply pins there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master -grid_over_pg_pins \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.08 0.08}

# Join the summary memories' M4 rails to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $summary_master] \
  -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Lay M5 pairs every 1.08 um and M7 pairs every 2.7 um over the alignment memories
# Each of them draws its current from its M4 rails up through single cuts
# to the M5 straps and from those to the M6 straps, and at the core grid's
# 2.16 um those cuts gave the top's worst drop. Twice the M5 straps give
# twice the crossings. Three M7 pairs in place of one cross each memory.
# The core grid's M6 straps still run over the memory, and the offsets keep
# the straps clear of the pins on either edge.
define_pdn_grid -name alignment -voltage_domains CORE -macro -cells [list $align_master] \
  -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid alignment -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid alignment -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 1.0
add_pdn_connect -grid alignment -layers {M4 M5}
add_pdn_connect -grid alignment -layers {M5 M6}
add_pdn_connect -grid alignment -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid alignment -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Lay out the bump sites
# The sites form a grid of 50 um, centred on the die, with VDD and VSS
# alternating along each row and each column.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}

# Take source points on the M9 straps under each bump pad
# Points every 2 um along each strap under the pad stand for the pad's
# contact over its whole 16 um, since one point a bump overstates the drop.
set half [expr {$bump_size / 2}]
set sources {}
foreach bump $bumps {
  lassign $bump net_name x y
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
      if {abs($strap_x - $x) > $half - 0.8} {
        continue
      }
      foreach dy {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        lappend sources [list $net_name M9 $strap_x [expr {$y + $dy}] $x $y]
      }
      incr found
    }
  }
  if {$found == 0} {
    error "pdn: no $net_name strap under the bump at $x $y"
  }
}
set file [open [file join $results_dir power_sources.tsv] w]
puts $file "net\tlayer\tx_um\ty_um\tbump_x_um\tbump_y_um"
foreach source $sources {
  puts $file [join [lmap value $source {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] \t]
}
close $file
puts "pdn: [llength $bumps] bumps, [llength $sources] source points in [file join $results_dir power_sources.tsv]"

# Keep the top's wires off the partitions' boundary
# The keep-outs come after the grid, which they must not cut.
source [file join $flow_dir common keepouts.tcl]
keepout_partition_outside $part_master

save_stage pdn

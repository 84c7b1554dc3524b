# Partition power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan $macro_libs

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# The M6 straps become the supply pins that the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
# The M6 pattern starts 1.0 um up, so that its last pair ends below the last
# row. With 1.2 um the last strap reached the die's north edge above the
# rows, and the M5 straps that joined it became supply pins there.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the page buffers' M4 rails to the M5 straps that cross them
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Keep signal wires off the boundary toward the top
# The keep-outs come after the grid, which they must not cut.
source [file join $flow_dir common keepouts.tcl]
keepout_partition_inside

save_stage pdn

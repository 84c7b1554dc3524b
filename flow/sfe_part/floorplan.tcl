# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_kit_lefs $macro_lefs
read_kit_liberty slow $macro_libs
read_verilog [flow_env NETLIST]
link_design $design
read_sdc $sdc_file
set_kit_rc
set_kit_dont_use

# Time every stage with the coupling of neighbouring wires, and let setup
# repair space long late nets from their neighbours
layout_coupling_timing
layout_space_late_nets

# Let repair spend more area on the last per cent of the period
# Coupling takes some 150 ps from the worst paths, and the default price
# left near misses that area could mend.
layout_price_period $period_price

# Make the die and its rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $west_margin 0 [expr {$die_width - $pin_margin}] $die_height]
make_kit_tracks
set_routing_layers -signal $signal_layers

# Find the page buffers
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend buffers [list [$inst getName] $inst]
  }
}
if {[llength $buffers] != 2} {
  error "floorplan: expected 2 $sram_master macros, found [llength $buffers]"
}
set buffers [lsort -index 0 $buffers]

# Place the page buffers against the north edge, pins facing each other
# The east buffer (R0) has its pins on its west side and the west buffer (MY)
# on its east side, so both face the channel between them. That channel holds
# the write data fan-out and the read mux, so 256 write bits cross the east
# buffer on M5 and M6 and the selected read word crosses the west buffer,
# instead of both read words crossing both buffers.
set sram [lindex $buffers 0 1]
set sram_width [expr {[[$sram getMaster] getWidth] / 1000.0}]
set sram_height [expr {[[$sram getMaster] getHeight] / 1000.0}]
set east_x [expr {$die_width - $pin_margin - $port_strip - $sram_width}]
set west_x [expr {$east_x - $buffer_channel - $sram_width}]
# Stand the macro under the last row, so that its pins sit on the M4 tracks
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
set sram_y [macro_track_y [expr {$core_top - $sram_height}]]
set east_x [expr {round($east_x / $site_width) * $site_width}]
set west_x [expr {round($west_x / $site_width) * $site_width}]
place_macro -macro_name [lindex $buffers 0 0] -location [list $west_x $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $buffers 1 0] -location [list $east_x $sram_y] -orientation R0 -exact
foreach entry $buffers {
  [lindex $entry 1] setPlacementStatus FIRM
}
puts "floorplan: [lindex $buffers 0 0] at $west_x $sram_y MY, [lindex $buffers 1 0] at $east_x $sram_y R0"

# Cut rows around the buffers and place taps and end caps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins on the east edge
# Page and configuration pins take the south half, which faces the die's
# middle where the top runs its page buses; clock and reset sit in the
# centre. The scan pins follow just north of them, because the top carries
# scan_out along the channel to the west edge at speed; selection and BIST
# pins take the rest of the north half.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports {page_* cfg_*}] -region right:0.5-[expr {$middle - 1.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region right:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region right:[expr {$middle + 1.0}]-[expr {$middle + 8.0}]
set_io_pin_constraint -pin_names [get_ports {sel_* bist_*}] -region right:[expr {$middle + 8.5}]-[expr {$die_height - 0.5}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers M5

# Swap the flops for scan flops
set scan_exclude {}
source [file join $flow_dir scan swap.tcl]

save_stage floorplan

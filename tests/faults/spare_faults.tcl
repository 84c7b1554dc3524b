# Deliberate layout faults: three broken spare cells

# Run with the router from the project's root. It reads the partition's
# signed database and writes a copy with the faults into FAULT_DIR, where
# checks/cell_targets.tcl can judge it (CHECK_STAGE=eco, RESULTS_DIR=FAULT_DIR).
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "build/sfe_part/eco.odb"}]
set out_dir [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "build/checks/spare_faults"}]
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "fault: no instance $name in $::source"
    exit 1
  }
  return $inst
}

# Clear one buffer's dont_touch
[find_inst spare_4_buf] setDoNotTouch 0
puts "fault: spare_4_buf is no longer dont_touch"

# Move one NAND2 input onto the next group's tie cell
set nand [find_inst spare_7_nand2]
$nand setDoNotTouch 0
[$nand findITerm A] disconnect
[$nand findITerm A] connect [$block findNet spare_8_high]
$nand setDoNotTouch 1
puts "fault: spare_7_nand2/A is on spare_8_high"

# Tie one flop's clock low
set flop [find_inst spare_2_dff]
$flop setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet spare_2_low]
$flop setDoNotTouch 1
puts "fault: spare_2_dff/CLK is on spare_2_low"

write_db [file join $out_dir eco.odb]
puts "fault: wrote [file join $out_dir eco.odb]"

# Deliberate layout faults: broken spare cells

# Run with the router from the project's root. It reads a level's signed
# database and writes a copy with the faults into FAULT_DIR, where
# checks/cell_targets.tcl can judge it (CHECK_STAGE=eco, RESULTS_DIR=FAULT_DIR).
# The partition gets three broken spares. The top gets one spare rewired
# onto a signal net, which no revision lists.
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "build/sfe_part/eco.odb"}]
set out_dir [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "build/checks/spare_faults"}]
file mkdir $out_dir
read_db $source
set block [ord::get_db_block]
puts "fault: [$block getName] from $source"

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    puts "fault: no instance $name in $::source"
    exit 1
  }
  return $inst
}

if {[$block getName] eq "sfe_part"} {
  # Clear one buffer's dont_touch
  [find_inst spare_4_BUFx2_0] setDoNotTouch 0
  puts "fault: spare_4_BUFx2_0 is no longer dont_touch"

  # Move one NAND2 input onto the next group's tie cell
  set nand [find_inst spare_7_NAND2x1_0]
  $nand setDoNotTouch 0
  [$nand findITerm A] disconnect
  [$nand findITerm A] connect [$block findNet spare_8_high]
  $nand setDoNotTouch 1
  puts "fault: spare_7_NAND2x1_0/A is on spare_8_high"

  # Tie one flop's clock low
  set flop [find_inst spare_2_DFFHQNx1_0]
  $flop setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [$block findNet spare_2_low]
  $flop setDoNotTouch 1
  puts "fault: spare_2_DFFHQNx1_0/CLK is on spare_2_low"
} else {
  # Take the first group's NAND2 spare
  set nand [find_inst spare_0_NAND2x1_0]

  # Move its input A onto the reset port's net, held dont_touch as before
  $nand setDoNotTouch 0
  [$nand findITerm A] disconnect
  [$nand findITerm A] connect [[$block findBTerm rst_n] getNet]
  $nand setDoNotTouch 1
  puts "fault: [$nand getName]/A is on [[[$block findBTerm rst_n] getNet] getName]"
}

write_db [file join $out_dir eco.odb]
puts "fault: wrote [file join $out_dir eco.odb]"

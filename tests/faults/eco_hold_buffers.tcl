# Deliberate test bug: the ECO's hold buffers over the partition's bound

# Run with the router from the project's root. It adds 3,500 BUFx2 cells
# named as the ECO's hold fix names its buffers to the partition's signed
# database, which puts the hold-buffer share over 10% only where the count
# takes those names. The cells are left unplaced and unconnected, because
# the cell targets count instances alone.
set db_file build/sfe_part/eco.odb
read_db $db_file
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "fault: no BUFx2_ASAP7_75t_R in the libraries of $db_file"
  exit 1
}

# Add the buffers after the highest ECO index in use
set start 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_hold_([0-9]+)$} [$inst getName] -> digits] && [scan $digits %d index] == 1 && $index >= $start} {
    set start [expr {$index + 1}]
  }
}
for {set index $start} {$index < $start + 3500} {incr index} {
  odb::dbInst_create $block $master eco_hold_$index
}
write_db $db_file
puts "fault: added eco_hold_$start to eco_hold_[expr {$start + 3499}] (BUFx2) to $db_file"

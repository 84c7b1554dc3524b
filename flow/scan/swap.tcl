# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find scan_en
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Replace the flops
# Each twin keeps the flop's name and its clock, data and output nets, and its
# scan enable goes on scan_en at once. Its scan input stays open until the
# chains are stitched. Both cells drive only QN from D, so the logic stays as
# it was, but a chain inverts at every cell. Flops that match scan_exclude are
# left as they are.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan swap: $name has no net on $pin"
    }
    lappend connections $pin $net
  }
  set module [$inst getModule]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  incr swapped
}

# Report what stays off the chains
set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flops swapped, [llength $excluded] excluded by name, $plain_left sequential cells off the chains in all"
foreach name $excluded {
  puts "scan swap: kept off the chains: $name"
}

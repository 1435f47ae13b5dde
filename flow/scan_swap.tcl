# Lewis-PCR scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for the scan flop of the same drive
# SDFH has only QN, like DFFHQN, so the functional outputs are kept and the chains invert. Flops with an
# asynchronous reset have no scan twin and stay as they are. SE and SI stay open until the stitch, because
# repair_design stalls on a 15,000-pin scan_en net during timing-driven placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock]} { dict incr kept $name }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
dict for {name count} $kept {
  puts "Scan swap: $count $name kept"
}

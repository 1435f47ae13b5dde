# Lewis-PCR damaged floorplan for the check's self-test

read_db $env(FLOW_ODB)
set block [ord::get_db_block]

# Lift the first macro off its edge
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - 2160}]
  $inst setPlacementStatus FIRM
  puts "Damage: [$inst getName] moved 2.16 um south"
  break
}

# Drop one M7 reservation obstruction
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    puts "Damage: one M7 reservation removed"
    break
  }
}

write_db $env(FLOW_DAMAGED_ODB)

# Lewis-PCR damaged netlist for the utilization check's self-test

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add unplaced flops worth three points of the core
set master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.03 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($wanted / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master utilization_damage_$index
}
puts "Damage: $count [$master getName] added, [format %.0f [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]] um2"

write_db $env(FLOW_DAMAGED_ODB)

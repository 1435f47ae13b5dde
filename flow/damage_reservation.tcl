# Lewis-PCR damaged routing for the reservation check's self-test

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# Pick three reserved tracks near the middle of the die
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M7"} break
}
set tracks [$grid getGridX]
set middle [expr {[llength $tracks] / 6 * 3}]
set x_signal [lindex $tracks $middle]
set x_power [lindex $tracks [expr {$middle + 30}]]
set x_pin [lindex $tracks [expr {$middle + 60}]]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set half_width [expr {[$m7 getWidth] / 2}]

# Route a new signal net up a reserved track
set net [odb::dbNet_create $block reservation_damage]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$x_signal - 400}] $y
$encoder addPoint $x_signal $y
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $x_signal [expr {$y + 2000}]
$encoder end
puts "Damage: signal wire on the M7 track at [expr {$x_signal / 1000.0}] um"

# Add a power strap on another
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x_power - $half_width}] $y [expr {$x_power + $half_width}] [expr {$y + 4000}] STRIPE
puts "Damage: VDD strap on the M7 track at [expr {$x_power / 1000.0}] um"

# Add a block pin on a third
set bterm [odb::dbBTerm_create $net reservation_damage]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $m7 [expr {$x_pin - $half_width}] [expr {[$die yMax] - 200}] [expr {$x_pin + $half_width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Damage: pin on the M7 track at [expr {$x_pin / 1000.0}] um"

write_db $env(FLOW_DAMAGED_ODB)

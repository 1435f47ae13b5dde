# Lewis-PCR M7 reservation

# Block every third M7 track over the whole die
# Chip buses own these tracks, so no block wire may use them. Each obstruction is one wire wide, so the
# router also keeps its spacing to a future bus wire. This runs right after pdngen, because pdngen gives up
# on its channel repair (PDN-0179) when the obstructions already exist; the grid's own M7 via landings are
# put on unreserved tracks by the strap offsets in pdn.tcl instead.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M7"} break
}
set tracks [$grid getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "M7 reservation: $reserved of [llength $tracks] tracks blocked"

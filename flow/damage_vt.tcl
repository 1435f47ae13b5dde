# Lewis-PCR damaged flavours for the threshold voltage check's self-test

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap LVT and RVT cells to their SLVT twins until 40% are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.4 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
  incr swapped
}
puts "Damage: $swapped cells swapped to SLVT, $slvt of [llength $cells] now SLVT"

write_db $env(FLOW_DAMAGED_ODB)

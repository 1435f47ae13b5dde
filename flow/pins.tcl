# Lewis-PCR pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Sort the ports by side
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(m_axis_|scan_out)} $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}

# Keep west pins below the north macro row and east pins above the south row
set macro_height 84.0
set west_top [expr {$core_top - $macro_height}]
set east_bottom [expr {$core_bottom + $macro_height}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $core_bottom $west_top] -pin_names $west
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_bottom $core_top] -pin_names $east
puts "Pins: [llength $west] west, [llength $east] east"

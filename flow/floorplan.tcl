# Lewis-PCR core outline

set block [ord::get_db_block]

# Sum cell and macro areas
# Count each flop as the scan flop that replaces it, and leave out buffers, which timing repair adds anyway.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match BUF* $name]} continue
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core at 46% and 1.2:1
set utilization 0.46
set aspect 1.2
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]

# Round the rows to 4 modulo 8
# Macros flush north keep their orientation in y and those flush south are flipped, and their M4 pins sit
# 0.012 um above a multiple of 0.048 um from their origin. With the core origin at 1.08 um and a row count of
# 4 modulo 8, both sets land on the M4 tracks (0.012 + k * 0.048 um).
set row_height 0.27
set rows [expr {int(floor($height / $row_height))}]
set rows [expr {$rows - ($rows - 4) % 8}]
if {$height - $rows * $row_height > 4 * $row_height} { incr rows 8 }
set height [expr {$rows * $row_height}]

set site_width 0.054
set width [expr {round($aspect * $height / $site_width) * $site_width}]

# Place the core
set origin 1.08
set core_right [expr {$origin + $width}]
set core_top [expr {$origin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $origin $origin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $origin}] [expr {$core_top + $origin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, %d rows, utilization %.1f%%" $width $height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

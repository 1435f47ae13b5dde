# Lewis-PCR M7 reservation and overflow check

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# Find the reserved tracks
# Every third M7 track from the first is reserved, as the reservation script blocks them. A block shape must
# keep the layer's spacing from a reserved wire, so it may come no nearer than half a width plus a spacing.
set layer [$tech findLayer M7]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M7"} break
}
set tracks [$grid getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  lappend reserved [lindex $tracks $index]
}
set keepout [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
puts "check_reservation: [llength $reserved] of [llength $tracks] M7 tracks reserved, shapes kept [expr {$keepout / double($dbu)}] um from their centres"

# Confirm the reservation in the database
set die [$block getDieArea]
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [lsearch -sorted -integer -exact $reserved $centre]
  if {$index >= 0} { incr blocked }
}
result "reservation applied" [expr {$blocked == [llength $reserved]}] "$blocked of [llength $reserved] reserved tracks blocked over the die"

# Test whether an M7 span in x comes too near a reserved track
proc on_reserved {x1 x2} {
  global reserved keepout
  set index [expr {[lsearch -sorted -integer -bisect $reserved [expr {$x1 - $keepout}]] + 1}]
  if {$index >= [llength $reserved]} { return 0 }
  return [expr {[lindex $reserved $index] < $x2 + $keepout}]
}

# Give the M7 spans of a placed via
proc via_spans {via left} {
  global layer
  set origin [expr {$left - [[$via getBBox] xMin]}]
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend spans [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
    }
  }
  return $spans
}

# Signal wires and vias
puts "check_reservation: reading the signal wires"
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
set checked 0
set offenders {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set spans [via_spans $via [$shape xMin]]
      } elseif {[$shape getTechLayer] eq $layer} {
        set spans [list [list [$shape xMin] [$shape xMax]]]
      } else {
        continue
      }
      foreach span $spans {
        incr checked
        if {[on_reserved {*}$span]} { lappend offenders "[$net getName] at x [expr {[lindex $span 0] / double($dbu)}]" }
      }
    }
  }
}
result "signal wires" [expr {[llength $offenders] == 0 && $shapes > 0}] \
  "[llength $offenders] of $checked M7 shapes on a reserved track, $shapes shapes in all [lrange $offenders 0 2]"

# Power wires and vias
puts "check_reservation: reading the special wires"
set checked 0
set offenders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set spans [via_spans $via [$box xMin]]
      } elseif {[$box getTechLayer] eq $layer} {
        set spans [list [list [$box xMin] [$box xMax]]]
      } else {
        continue
      }
      foreach span $spans {
        incr checked
        if {[on_reserved {*}$span]} { lappend offenders "[$net getName] at x [expr {[lindex $span 0] / double($dbu)}]" }
      }
    }
  }
}
result "power wires" [expr {[llength $offenders] == 0 && $checked > 0}] \
  "[llength $offenders] of $checked M7 shapes on a reserved track [lrange $offenders 0 2]"

# Block pins
set checked 0
set offenders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      incr checked
      if {[on_reserved [$box xMin] [$box xMax]]} { lappend offenders [$bterm getName] }
    }
  }
}
result "pins" [expr {[llength $offenders] == 0}] "[llength $offenders] of $checked M7 pin shapes on a reserved track [lrange $offenders 0 2]"

# Cells and macros with M7 shapes
# No master of the kit draws on M7, so a master that does is judged by its whole outline.
set drawn {}
set checked 0
set offenders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $drawn $name]} {
    set uses 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} { set uses 1 }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} { set uses 1 }
        }
      }
    }
    dict set drawn $name $uses
  }
  if {![dict get $drawn $name]} continue
  incr checked
  set box [$inst getBBox]
  if {[on_reserved [$box xMin] [$box xMax]]} { lappend offenders [$inst getName] }
}
result "cells and macros" [expr {[llength $offenders] == 0}] \
  "[llength $offenders] of $checked instances with M7 shapes over a reserved track [lrange $offenders 0 2]"

# Metal fill
set checked 0
set offenders 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $layer} continue
  incr checked
  set rect [$fill getRect]
  if {[on_reserved [$rect xMin] [$rect xMax]]} { incr offenders }
}
result "fill" [expr {$offenders == 0}] "$offenders of $checked M7 fill shapes on a reserved track"

# Global route overflow
# Global routing prints a congestion table after a full pass, and every one in the log must end with zero
# overflow.
puts "check_reservation: reading $env(GRT_LOG)"
set tables 0
set totals {}
set errors {}
set m7_resources ""
if {[file readable $env(GRT_LOG)]} {
  set open_table 0
  foreach line [split [read [open $env(GRT_LOG)]] "\n"] {
    if {[string match {\[ERROR*} $line]} { lappend errors $line }
    if {[regexp {^M7\s+Vertical\s+(\d+)\s+(\d+)\s+([\d.]+)%} $line -> original derated reduction]} {
      set m7_resources "M7 resources $derated of $original after adjustment ($reduction% less)"
    }
    if {[string match {*GRT-0096*} $line]} {
      if {$open_table} { lappend totals unparsed }
      incr tables
      set open_table 1
    } elseif {$open_table && [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      lappend totals $total
      set open_table 0
    }
  }
  if {$open_table} { lappend totals unparsed }
}
set parsed [expr {$tables > 0 && [llength $totals] == $tables && "unparsed" ni $totals}]
result "congestion tables" [expr {$parsed && [llength $errors] == 0}] \
  "$tables congestion tables, [llength [lsearch -all -regexp $totals {^\d+$}]] with a total, [llength $errors] errors [lindex $errors 0]"
set overflowing [lsearch -all -inline -not -exact $totals 0]
result "overflow" [expr {$parsed && [llength $overflowing] == 0}] "total overflow after each pass: [expr {[llength $totals] ? $totals : "none found"}], $m7_resources"

puts "check_reservation: $failures failed"
if {$failures} { exit 1 }

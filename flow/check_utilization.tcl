# Lewis-PCR utilization check

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

# Sum the areas by kind
# Fill and decaps are left out of both figures, because they only take up the space that is left.
set sums [dict create macros 0.0 cells 0.0 buffers 0.0 taps 0.0]
set counts [dict create macros 0 cells 0 buffers 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
    set kind buffers
  } else {
    set kind cells
  }
  dict set sums $kind [expr {[dict get $sums $kind] + [area $master]}]
  dict incr counts $kind
}
foreach kind {cells buffers taps macros} {
  puts [format "      %-8s %7d  %10.1f um2  %5.1f%% of the core" $kind [dict get $counts $kind] [dict get $sums $kind] \
    [expr {100.0 * [dict get $sums $kind] / $core_area}]]
}

# Utilization as the plan counts it, then with buffers and taps
set planned [expr {100.0 * ([dict get $sums cells] + [dict get $sums macros]) / $core_area}]
set total [expr {100.0 * [tcl::mathop::+ {*}[dict values $sums]] / $core_area}]
result utilization [expr {[dict get $counts cells] > 0 && abs($planned - 46.0) <= 2.0}] \
  [format "%.1f%% of the core in cells and macros (46%% within 2 points), %.1f%% with buffers and taps" $planned $total]

# Outline
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 1.2) <= 0.012}] [format "core %.3f x %.3f um, %.3f:1 (1.2:1 within 1%%)" $core_width $core_height $aspect]

puts "check_utilization: $failures failed"
if {$failures} { exit 1 }

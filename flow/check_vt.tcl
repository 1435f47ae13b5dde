# Lewis-PCR threshold voltage check

read_db $env(FLOW_ODB)
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# Count standard cells by flavour
# Taps, fill, decaps and other physical-only cells have no function and are left out, and so are the macros.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_L$} { set vt LVT }
    {_ASAP7_75t_R$} { set vt RVT }
    {_ASAP7_75t_SL$} { set vt SLVT }
    default {
      lappend unknown [$master getName]
      continue
    }
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts "check_vt: $total cells counted, $physical physical-only cells left out"
foreach vt {LVT RVT SLVT} {
  puts [format "      %-4s %7d cells  %5.1f%%  %9.1f um2  %5.1f%% of the area" $vt [dict get $counts $vt] \
    [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}] [dict get $areas $vt] \
    [expr {$total_area > 0 ? 100.0 * [dict get $areas $vt] / $total_area : 0}]]
}

# SLVT share against the specification's 35%
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 100.0}]
result "SLVT share" [expr {$total > 0 && $share <= 35.0}] [format "%.1f%% of %d cells (at most 35%%)" $share $total]
result "flavours known" [expr {[llength $unknown] == 0}] "[llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 2]"

puts "check_vt: $failures failed"
if {$failures} { exit 1 }

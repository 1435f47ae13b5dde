# Lewis-PCR post-route threshold voltage swap

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

# Load the routed database at both corners
# The parasitics come from flow/eco_extract.tcl, because this session writes the database.
eco_load 5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
eco_read_parasitics $::env(ECO_SPEF)
eco_read_constraints func
eco_report "func before the swap"

# Faster flavour of a cell, or nothing
# The three flavours share their footprint and pins, so a swap keeps every wire, and the database needs no
# new route after the last full one.
proc faster_master {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} { return "" }
  set faster [$db findMaster ${stem}SL]
  if {$faster eq "NULL"} { return "" }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${stem}SL]} { return "" }
  }
  return $faster
}

# Swap the logic of the paths under the setup margin to SLVT
# Registers and clock cells keep their flavour, so the tree and the hold of the scan links stay as routed.
set margin $::env(SETUP_SLACK_MARGIN)
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
    }
  }
  set count 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set faster [faster_master $master]
    if {$faster eq ""} continue
    $inst swapMaster $faster
    incr count
  }
  incr swapped $count
  puts "eco: swap round $round, [llength [lsort -unique $names]] cells on paths under $margin ps, $count swapped to SLVT"
  if {!$count} break
}
eco_report "func after the swap"
if {!$swapped} {
  puts "eco: no cell swapped, so the routed database stands"
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

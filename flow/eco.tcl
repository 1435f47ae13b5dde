# Lewis-PCR post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

# Load the routed database at both corners
# The functional round starts from the flow's routed database, the shift round from the functional round's.
set mode $::env(ECO_MODE)
eco_load [expr {$mode eq "func" ? "5_2_route_before_eco.odb" : "5_2_route.odb"}]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed parasitics
eco_extract $::env(OBJECTS_DIR)/eco_$mode.spef

# Read the constraints against the built tree
# Only the functional round writes them out, because they go on to the final database.
eco_read_constraints $mode
if {$mode eq "func"} {
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
puts "eco: $mode timing before repair"
eco_report "$mode before repair"

# Record the placement and connections before repair
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [eco_net_pins $net]
}

# Repair slew, capacitance, setup and hold
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Bring late clock leaves in before the repair, which then pads the paths that they launch
# The 30 ps leaves room under the 44.4 ps port skew bar.
if {$mode eq "func"} {
  set bypassed [eco_bypass_late_stages clk 30.0 60.0]
  puts "eco: $mode round, $bypassed clock stages bypassed"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The shift round repairs hold only, because its setup has a 10 ns period.
if {$mode eq "func"} {
  repair_design_helper
  repair_timing_helper -setup
}
repair_timing_helper -hold

# Pad the port hold paths that repair leaves short
set padded [eco_pad_port_hold $::env(HOLD_SLACK_MARGIN) 100 BUFx2_ASAP7_75t_R 8]
puts "eco: $mode round, $padded delay buffers on hold paths from ports"

# Lock every unchanged cell and legalize the rest around it
# Only new and resized cells may move, so that the routing of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the changed cells
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts [format "eco: %s round, %d cells added, %d resized, %d moved, %d removed" $mode \
  [llength $added] [llength $resized] [llength $moved] $removed]
if {![llength $added] && ![llength $resized] && !$removed} {
  puts "eco: the $mode round changed nothing, so the routed database stands"
  exit
}

# Find the nets to route again
# Every net whose pins changed or moved is unrouted. The nets of the cells that abut a changed cell in its row
# are unrouted too, because the router chooses their pin access again and stops (DRT-1231) where an old wire
# lands on a pin that has lost its access point.
set dirty [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]} {
    dict set dirty $name $net
  }
}
set changed [concat $added $resized $moved]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
set neighbours [eco_neighbours $changed]
foreach inst $neighbours {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
}
puts [format "eco: %d neighbouring cells, %d nets to route again" [llength $neighbours] [dict size $dirty]]

# Remove their wires and route them globally
# With ECO_ROUTE set to full, every signal wire is removed and the guides are kept, so that detailed routing
# starts afresh. The router's first pass on a database that keeps its other wires reported 1.9 million
# markers and 44 GB at 60% on this block, where a fresh route reports 28,627. The likely cause is that this
# session extracted parasitics, which drops the router's patches from every wire that it keeps.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set dirty [$net getName] $net }
  }
  puts "eco: every signal wire removed for a full detailed route"
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt

# Write the database for detailed routing
eco_report "$mode repaired, before routing"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Lewis-PCR ECO timing procedures

# Load a database of the ECO at both corners
proc eco_load {odb} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Extract the routed nets and annotate both corners
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  eco_read_parasitics $spef
}

# Read one SPEF for every corner
# A SPEF read without a corner annotates only one of them.
proc eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Read the constraints of one mode against the built tree
# The functional mode is the flow's SDC, which leaves the scan enable free and times hold between the clocks.
proc eco_read_constraints {mode} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    source $::env(FLOW_SDC)
  } else {
    source $::env(PROJECT_DIR)/constraints/$mode.sdc
  }
  set_propagated_clock [all_clocks]
}

# Report setup and hold at every corner
proc eco_report {label} {
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack_scene $corner max]
    set tns [sta::total_negative_slack_scene_cmd $corner max]
    set hold [sta::worst_slack_scene $corner min]
    set hold_tns [sta::total_negative_slack_scene_cmd $corner min]
    puts [format "eco timing, %s, %s: setup WNS %.1f ps TNS %.1f ps, hold worst %.1f ps TNS %.1f ps" \
      $label $corner [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]
  }
  foreach side {max min} {
    puts "eco timing, $label: [sta::endpoint_violation_count $side] endpoints fail $side"
  }
}

# List the pins and ports of a net
proc eco_net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

# Find the placed cells that abut any of some cells in their row
proc eco_neighbours {cells} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set gap [[lindex [$block getRows] 0] getSpacing]
  set found [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right inst
      if {$inst eq $cell} continue
      if {$right < [$box xMin] - $gap || $left > [$box xMax] + $gap} continue
      dict set found [$inst getName] $inst
    }
  }
  foreach cell $cells {
    dict unset found [$cell getName]
  }
  return [dict values $found]
}

# Pad the hold paths from input ports that repair leaves short
# repair_timing -hold leaves the paths from the scan inputs to the chains' first flops short (RSZ-0064), where
# the flop's leaf is late against the mean clock arrival that the port is timed from. Each such endpoint under
# the margin, with setup slack to spare, gets one more delay buffer at its pin, and the timing is read again,
# up to a number of rounds.
proc eco_pad_port_hold {margin setup_reserve cell rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Collect the endpoints by name first, because a slack query or an insertion invalidates the paths found.
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      if {![[get_property $path_end startpoint] is_top_level_port]} continue
      lappend found [get_full_name [get_property $path_end endpoint]]
    }
    set ends {}
    foreach end $found {
      if {[get_property [get_pins $end] slack_max] < $setup_reserve} continue
      lappend ends $end
    }
    set padded 0
    foreach end $ends {
      incr added
      insert_buffer -buffer_cell $cell -load_pins [get_pins $end] -buffer_name eco_hold_pad_$added \
        -net_name eco_hold_pad_${added}_net
      incr padded
    }
    puts "eco: port hold padding, round $round, $padded endpoints padded"
    if {!$padded} break
  }
  return $added
}

# Register latencies of a clock by instance, in ps
proc eco_register_latencies {clock} {
  set latencies [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set latencies [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $latencies
}

# Bypass repeater stages ahead of late clock leaves
# The tree builder can put a leaf buffer far from its registers with one more buffer between them on a long
# wire. An egress run 135 um from its leaf put seven output registers 56 ps after the mean at SS, over the
# 44.4 ps port skew bar. Such a stage drives nothing but the far buffer, so the far buffer is driven from the
# stage's own input net and the stage is removed, which takes one buffer and most of the long wire out. The
# registers then clock earlier, and the hold repair that follows pads the paths that they launch.
proc eco_bypass_late_stages {clock late_ps far_um} {
  set block [ord::get_db_block]
  set latencies [eco_register_latencies $clock]
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "eco: %s mean register latency %.1f ps over %d registers" $clock $mean [llength $values]]

  # Find the stages
  set bypasses {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    set feed [$input getNet]
    if {$net eq "NULL" || $feed eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set far [[lindex $loads 0] getInst]
    if {![string match BUF* [[$far getMaster] getName]]} continue
    lassign [$inst getLocation] x1 y1
    lassign [$far getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
    if {$distance < $far_um} continue
    set latest ""
    foreach iterm [[[$far findITerm Y] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $latencies $name]} continue
      set arrival [dict get $latencies $name]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq "" || $latest - $mean < $late_ps} continue
    puts [format "eco: %s drives only %s at %.1f um, whose registers reach %.1f ps, %.1f ps after the mean" \
      [$inst getName] [$far getName] $distance $latest [expr {$latest - $mean}]]
    lappend bypasses [list $inst $far $feed $net]
  }

  # Drive each far buffer from the stage's input and remove the stage
  foreach bypass $bypasses {
    lassign $bypass inst far feed net
    set far_input [$far findITerm A]
    $far_input disconnect
    $far_input connect $feed
    foreach iterm [$inst getITerms] { $iterm disconnect }
    puts "eco: removed [$inst getName], [$far getName] now hangs on [$feed getName]"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      odb::dbNet_destroy $net
    }
  }
  return [llength $bypasses]
}

# Record the placement and connections before a round's edits, and start an incremental global route
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_masters [dict create]
  set ::eco_locations [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_locations [$inst getName] [$inst getLocation]
  }
  set ::eco_connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_connections [$net getName] [eco_net_pins $net]
  }
  source $::env(FASTROUTE_TCL)
  log_cmd global_route -start_incremental
}

# Legalize a round's edits, unroute the nets that they touch, route them globally and write the database
# for detailed routing; a round that changed nothing writes nothing.
proc eco_commit {round} {
  set block [ord::get_db_block]
  set masters $::eco_masters
  set locations $::eco_locations
  set connections $::eco_connections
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
  puts [format "eco: %s round, %d cells added, %d resized, %d moved, %d removed" $round \
    [llength $added] [llength $resized] [llength $moved] $removed]
  if {![llength $added] && ![llength $resized] && !$removed} {
    puts "eco: the $round round changed nothing, so the routed database stands"
    return 0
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
  # Detailed routing then routes these nets and keeps every other wire. A session that extracts parasitics
  # drops the router's patches from the wires in memory, and a route from a database written after it began
  # with 1.9 million markers at 44 GB; so no round extracts, each reads the parasitics of a session of its own.
  # With ECO_ROUTE set to full, every signal wire is removed and the guides are kept, so that detailed routing
  # starts afresh.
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
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # Write the database for detailed routing
  if {$round ne "clock"} { eco_report "$round repaired, before routing" }
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  return 1
}

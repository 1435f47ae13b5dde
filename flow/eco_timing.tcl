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

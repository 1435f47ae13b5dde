# Lewis-PCR start commit ECO

# The patched register file commits a start at the edge that ends its acknowledge cycle and sends the register
# reset into the core one reg_clk edge late. The new next-state logic of start_toggle and owned is built on
# their old next-state nets, which stay in place: with the start clear low, the old toggle input differs from
# the toggle exactly when a start is accepted, and an accepted start implies that owned is low.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

eco_load 5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the routed parasitics, extracted in a session of their own
# The new nets have none, so the timing report before routing is an estimate for them.
eco_read_parasitics $::env(ECO_SPEF)
eco_read_constraints func
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
eco_record

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco start: the database holds no $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco start: [$inst getName]/$pin is not connected" }
  return $net
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco start: net $name exists already" }
  return $net
}

# Add a cell on top of another, for the legalizer to move beside it
proc add_cell {master name near pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco start: cell $name exists already" }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco start: added [$inst getName] ($master)"
  return $inst
}

# Find the registers that the change touches
set toggle [find_inst {u_register_file.start_toggle$_SDFFE_PP0P_}]
set owned [find_inst {u_register_file.owned$_SDFFE_PP0P_}]
set core_first [find_inst {u_core_crossing.u_register_reset_sync.first_stage$_DFF_P_}]
set start_clear_n [pin_net [find_inst {u_register_file.u_start_mask_sync.q$_DFF_P_}] QN]
set core_reset_n [pin_net [find_inst {u_register_file.u_core_reset_sync.q$_DFF_P_}] QN]
set register_reset [pin_net $core_first D]
set toggle_n [pin_net $toggle QN]
set toggle_next_old [pin_net $toggle D]
set owned_next_old [pin_net $owned D]
puts "eco start: register reset [$register_reset getName], old toggle input [$toggle_next_old getName],\
  old owned input [$owned_next_old getName]"

# Trace the scan chains from their inputs
# A chain runs through buffers, and through one lockup latch from its reg_clk part to its clk part. Only the
# chain's own path ends on a scan input, a latch or a scan output, so the search through buffers finds it
# among the functional loads.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port $port] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "eco start: [$net getName] leads to [llength $found] chain stages" }
  return [lindex $found 0]
}

set chains {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set flops {}
  set part reg_clk
  while 1 {
    lassign [chain_next $net] kind inst
    if {$kind eq "port"} break
    if {$kind eq "latch"} {
      set part clk
      set net [pin_net $inst Q]
      continue
    }
    lappend flops [list $inst $part]
    set net [pin_net $inst QN]
  }
  lappend chains $flops
  puts "eco start: chain $index holds [llength $flops] flops"
}

# Find the reg_clk flop nearest to a cell in one of the shortest chains
# A new flop goes into the chain just ahead of that flop and takes its clock leaf, so the shift paths on both
# sides of it see little skew.
proc chain_successor {chains near} {
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
  lassign [$near getLocation] x0 y0
  set best ""
  set best_distance 0
  set index 0
  foreach flops $chains {
    if {[llength $flops] == $shortest} {
      foreach entry $flops {
        lassign $entry inst part
        if {$part ne "reg_clk"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $inst]
          set best_distance $distance
        }
      }
    }
    incr index
  }
  return $best
}

# Add a flop ahead of its chain successor, on the successor's clock leaf and scan enable
proc add_flop {name output_name near data chains} {
  lassign [chain_successor $chains $near] chain successor
  set output [add_net $output_name]
  set shift_in [pin_net $successor SI]
  set flop [add_cell SDFHx1_ASAP7_75t_L $name $successor [dict create D $data QN $output SI $shift_in \
    SE [pin_net $successor SE] CLK [pin_net $successor CLK]]]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $output
  puts "eco start: [$flop getName] joins chain $chain ahead of [$successor getName]"
  return [list $flop $output $chain]
}

# Hold an accepted start until the end of its acknowledge cycle
# start_accept is the XNOR of the old toggle input with the toggle, gated by the start clear.
set toggle_changes [add_net eco_start_toggle_changes]
add_cell XNOR2x2_ASAP7_75t_R eco_start_1 $toggle [dict create A $toggle_next_old B $toggle_n Y $toggle_changes]
set start_accept [add_net eco_start_accept]
add_cell AND2x2_ASAP7_75t_R eco_start_2 $toggle [dict create A $toggle_changes B $start_clear_n Y $start_accept]
set start_accept_n [add_net eco_start_accept_n]
add_cell NAND2x1_ASAP7_75t_R eco_start_3 $toggle [dict create A $toggle_changes B $start_clear_n Y $start_accept_n]
lassign [add_flop {u_register_file.start_pending$_SDFF_PP0_} eco_start_pending_n $toggle $start_accept $chains] \
  pending pending_n chain
lset chains $chain [linsert [lindex $chains $chain] 0 [list $pending reg_clk]]

# Commit the start unless the register reset is asserted
set start_commit [add_net eco_start_commit]
add_cell NOR2x1_ASAP7_75t_R eco_start_4 $toggle [dict create A $pending_n B $register_reset Y $start_commit]

# Flip the toggle at the commit
set toggle_flip [add_net eco_start_toggle_flip]
add_cell XNOR2x2_ASAP7_75t_R eco_start_5 $toggle [dict create A $toggle_n B $start_commit Y $toggle_flip]
set toggle_next [add_net eco_start_toggle_next]
add_cell AND2x2_ASAP7_75t_R eco_start_6 $toggle [dict create A $toggle_flip B $start_clear_n Y $toggle_next]
[$toggle findITerm D] disconnect
[$toggle findITerm D] connect $toggle_next

# Set owned at the commit
set owned_next [add_net eco_start_owned_next]
add_cell AO22x1_ASAP7_75t_R eco_start_7 $owned [dict create A1 $owned_next_old A2 $start_accept_n B1 $start_commit \
  B2 $core_reset_n Y $owned_next]
[$owned findITerm D] disconnect
[$owned findITerm D] connect $owned_next

# Send the register reset into the core from the first reg_clk edge after it
lassign [add_flop {u_register_file.reset_late$_DFF_P_} eco_start_reset_late_n $core_first $register_reset $chains] \
  late late_n chain
set late_net [add_net eco_start_reset_late]
add_cell INVx1_ASAP7_75t_R eco_start_8 $core_first [dict create A $late_n Y $late_net]
set reset_to_core [add_net eco_start_reset_to_core]
add_cell AND2x2_ASAP7_75t_R eco_start_9 $core_first [dict create A $register_reset B $late_net Y $reset_to_core]
[$core_first findITerm D] disconnect
[$core_first findITerm D] connect $reset_to_core

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_commit start

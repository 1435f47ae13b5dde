# Lewis-PCR clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer BUFx12_ASAP7_75t_L
set ::clock_delay_count 0

# One BUFx12 stage with its short wire, at the slow corner
set stage 22.5

# Find the register that captures a macro's first read-data bit
# The path may pass a few gates first (the hold mux, repair buffers), so search breadth first.
proc read_data_register {inst} {
  set nets [list [[$inst findITerm {rd_out[0]}] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set cell [$sink getInst]
        if {[[$cell getMaster] isSequential]} { return $cell }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  error "clock tree: no read-data register found behind [$inst getName]"
}

# Find the output pin that drives a net, or NULL for a port
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

# Add a clock buffer near a point, driven from one net and driving another
proc add_clock_buffer {name input output x y {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$master eq ""} { set master $::clock_buffer }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a chain of delay buffers ahead of some load pins
# The buffers stand beside the first load, so the driver keeps its wire and each stage drives a short one.
proc add_delay_chain {loads count {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  foreach load $loads { $load disconnect }
  for {set index 1} {$index <= $count} {incr index} {
    set name clkbuf_delay_[incr ::clock_delay_count]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    add_clock_buffer $name $input $output [expr {$x / double($dbu) - 1.0 * $index}] [expr {$y / double($dbu)}] $master
    set input $output
  }
  foreach load $loads { $load connect $input }
}

# Latency of one clock pin at the slow corner, in ps, midway between early and late as for the registers
proc pin_latency {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk slow]} { error "clock tree: no clk arrival at $name" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Re-read the constraints with the built tree
# The port budgets are set against the mean clock arrival at the registers, which exists only now.
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_constraints

# Find the branch that a clock net belongs to: the clock gate above it, or the clock port
proc clock_branch {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![string match BUF* $master] && ![string match INV* $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# Mean latency of each branch's registers at the slow corner
proc branch_latencies {clock} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend sums $branch [dict get $corners slow]
  }
  set means {}
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
  }
  return $means
}

# Mean latency of all of a clock's registers at the slow corner
proc clock_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Split wide leaf nets
# The tree builder left some egress nets carrying registers over 102 um, or driven from 100 um away (129 ps
# of clock slew at TT against 60 ps). The registers of each clock net are cut into runs of at most 40 um in
# x, and where there are several runs, or a run's centre lies more than 40 um from the driver, each run gets
# a BUFx8 of its own at its centre, driven from the net.
proc split_wide_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$sink isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [$sink getAvgXY] found x y
      lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $sink]
    }
    if {![llength $registers]} continue
    set registers [lsort -real -index 0 $registers]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set runs {}
    set run {}
    foreach entry $registers {
      if {[llength $run] && [lindex $entry 0] - [lindex $run 0 0] > 40.0} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
    }
    lappend runs $run
    set centres [lmap run $runs {
      list [expr {[tcl::mathop::+ {*}[lmap entry $run { lindex $entry 0 }]] / [llength $run]}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $run { lindex $entry 1 }]] / [llength $run]}]
    }]
    lassign [lindex $centres 0] x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {[llength $runs] < 2 && $reach <= 40.0} continue
    foreach run $runs centre $centres {
      lassign $centre x y
      set name clkbuf_split_[incr split]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      foreach entry $run { [lindex $entry 2] disconnect }
      add_clock_buffer $name $net $output $x $y BUFx8_ASAP7_75t_L
      foreach entry $run { [lindex $entry 2] connect $output }
    }
    puts [format "clock tree: %s, %d registers in %d runs, first run %.1f um from the driver" [$net getName] \
      [llength $registers] [llength $runs] $reach]
  }
  estimate_parasitics -placement
  puts "clock tree: $split buffers on wide clock nets"
}
split_wide_nets

# Delay the early leaves of each branch
# The tree builder leaves the registers of one branch up to 95 ps apart where they spread over much of the
# core (ingress, egress, feature unit), and neighbouring scan flops on two such leaves then need hold buffers
# on their shift path. Each leaf buffer whose registers are early against the upper quartile of its branch's
# leaves, by more than half a stage, gets one BUFx4 stage ahead of it per round, up to four. A stage adds 25 to
# 57 ps rather than the buffer's own 14 ps, because it also takes the slow input edge of the net above, so the
# stage is measured on the leaves of each round and used in the next. The few latest leaves are left as they
# are, so that one far leaf does not set the whole branch's insertion delay.
set ::delay_buffer BUFx4_ASAP7_75t_L

# Mean latency of the registers on each leaf net: branch, the load pins to delay, a register pin and the mean
# On a true leaf, whose buffer drives registers alone, the delay goes ahead of the leaf buffer. On a tree net
# that drives both registers and further buffers, it goes ahead of the registers alone, because a delay ahead
# of the buffer would move its whole subtree.
proc leaf_latencies {clock} {
  set block [ord::get_db_block]
  set values {}
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set register [sta::sta_to_db_pin $pin]
    set name [[$register getNet] getName]
    dict lappend values $name [expr {[dict get $corners slow] * 1e12}]
    dict lappend registers $name $register
  }
  set leaves {}
  dict for {name latencies} $values {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads [list [[$driver getInst] findITerm A]]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set loads [dict get $registers $name]
        break
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set leaves $name [list [clock_branch $net] $loads [lindex [dict get $registers $name] 0] $mean]
  }
  return $leaves
}

proc balance_leaves {clock rounds} {
  set stage 30.0
  set leaves [leaf_latencies $clock]
  set targets {}
  dict for {name leaf} $leaves {
    dict lappend targets [lindex $leaf 0] [lindex $leaf 3]
  }
  dict for {branch means} $targets {
    set sorted [lsort -real $means]
    dict set targets $branch [lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}]]
    puts [format "clock tree: %s branch %s, %d leaves from %.1f to %.1f ps, toward %.1f ps" $clock $branch \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [dict get $targets $branch]]
  }
  set stages {}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set delayed {}
    dict for {name leaf} $leaves {
      lassign $leaf branch loads register mean
      set count [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
      if {$count >= 4 || [dict get $targets $branch] - $mean <= $stage / 2} continue
      add_delay_chain $loads 1 $::delay_buffer
      # A tree net's registers are on a new net now, so follow them by one register pin.
      dict set stages [[$register getNet] getName] [incr count]
      lappend delayed $register $mean
    }
    if {![llength $delayed]} break
    incr total [expr {[llength $delayed] / 2}]
    estimate_parasitics -placement
    set leaves [leaf_latencies $clock]
    set added 0.0
    foreach {register before} $delayed {
      set added [expr {$added + [lindex [dict get $leaves [[$register getNet] getName]] 3] - $before}]
    }
    set stage [expr {max(10.0, $added / ([llength $delayed] / 2))}]
    puts [format "clock tree: %s round %d, %d leaves delayed by one stage, %.1f ps a stage" $clock $round \
      [expr {[llength $delayed] / 2}] $stage]
  }
  dict for {name leaf} $leaves {
    dict lappend spread [lindex $leaf 0] [lindex $leaf 3]
  }
  dict for {branch means} $spread {
    set sorted [lsort -real $means]
    puts [format "clock tree: %s branch %s, leaves now from %.1f to %.1f ps" $clock $branch [lindex $sorted 0] \
      [lindex $sorted end]]
  }
  puts "clock tree: $total delay buffers ahead of early leaves of $clock"
}
foreach clock {clk reg_clk} {
  balance_leaves $clock 4
}

# Delay the early branches of clk
# The tree builder balances the clock gates' branches against the free branch only coarsely (27 ps apart at
# the slow corner on the first build). Each branch that is early by more than half a buffer stage gets a chain
# of buffers ahead of its gate, or ahead of the free branch's first buffer.
set means [branch_latencies clk]
set target [tcl::mathfunc::max {*}[dict values $means]]
set free_root [[net_driver [$block findNet clk_regs]] getInst]
dict for {branch mean} $means {
  set count [expr {int(floor(($target - $mean) / $stage + 0.5))}]
  puts [format "clock tree: branch %s at %.1f ps, %d buffers toward %.1f ps" $branch $mean $count $target]
  if {$count < 1} continue
  set gate [$block findInst $branch]
  if {$gate eq "NULL"} { set gate $free_root }
  set load [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]
  add_delay_chain [list $load] $count
}
estimate_parasitics -placement

# Delay reg_clk to the mean of clk
# In the shift mode one tester clock drives both ports in phase, so the paths from reg_clk to clk flops see the
# whole difference between the two trees as skew. The register tree is the smaller one and gets the chain.
set core_mean [clock_mean clk]
set register_mean [clock_mean reg_clk]
set count [expr {int(floor(($core_mean - $register_mean) / $stage + 0.5))}]
puts [format "clock tree: reg_clk at %.1f ps, clk at %.1f ps, %d buffers ahead of the reg_clk tree" \
  $register_mean $core_mean $count]
if {$count > 0} {
  set loads {}
  foreach pin [[$block findNet reg_clk] getITerms] {
    if {[$pin isInputSignal]} { lappend loads $pin }
  }
  add_delay_chain $loads $count
}
estimate_parasitics -placement

# Clock each SRAM ahead of its registers
# A macro needs 50 ps of hold on its address and write data, and a flop's clock-to-output at the fast corner
# covers only about 30 ps of it, so a macro clocked with its registers takes hold buffers on every input,
# which then lengthen the address paths. Its read data, registered right beside it, has several hundred ps of
# setup to spare. Each macro is therefore clocked a set lead ahead of the mean register latency, through a
# chain of its own from a root buffer at the clock port. A chain leaves the register tree's loads as they are,
# and its length sets the arrival.
set sram_lead 20.0
set sram_target [expr {$core_mean - $sram_lead}]
set port_net [$block findNet clk]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sram_root_net [odb::dbNet_create $block clknet_sram_root]
$sram_root_net setSigType CLOCK
add_clock_buffer clkbuf_sram_root $port_net $sram_root_net [expr {$port_x / double($dbu) + 2.0}] [expr {$port_y / double($dbu)}]

# Build a chain of clock buffers from the SRAM root to one clock pin, the last one beside the pin
proc build_sram_chain {name pin count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findInst clkbuf_sram_root] findITerm Y]
  lassign [$root getAvgXY] found x1 y1
  lassign [$pin getAvgXY] found x2 y2
  set input [$root getNet]
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {$count == 1 ? 1.0 : ($index - 1.0) / ($count - 1.0)}]
    set output [odb::dbNet_create $block clknet_sram_${name}_$index]
    $output setSigType CLOCK
    set x [expr {($x1 + ($x2 - $x1) * (0.1 + 0.9 * $fraction)) / $dbu}]
    set y [expr {($y1 + ($y2 - $y1) * (0.1 + 0.9 * $fraction)) / $dbu}]
    lappend buffers [add_clock_buffer clkbuf_sram_${name}_$index $input $output $x $y]
    set input $output
  }
  $pin connect $input
  return $buffers
}

# Take a chain off again
proc remove_sram_chain {pin buffers} {
  $pin disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Size all chains together, a few rounds of building and measuring
set chains {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  dict set chains $name count [expr {max(1, int(($sram_target - 60.0) / $stage))}]
  dict set chains $name buffers {}
}
for {set round 0} {$round < 6} {incr round} {
  dict for {name chain} $chains {
    set pin [[$block findInst $name] findITerm clk]
    if {[llength [dict get $chain buffers]] == 0} {
      dict set chains $name buffers [build_sram_chain [lindex [split $name .] 0] $pin [dict get $chain count]]
    }
  }
  estimate_parasitics -placement
  set settled 1
  dict for {name chain} $chains {
    set latency [pin_latency $name/clk]
    dict set chains $name latency $latency
    set change [expr {int(floor(($sram_target - $latency) / $stage + 0.5))}]
    set count [dict get $chain count]
    if {$change == 0 || $count + $change < 1 || $round == 5} continue
    set settled 0
    remove_sram_chain [[$block findInst $name] findITerm clk] [dict get $chain buffers]
    dict set chains $name buffers {}
    dict set chains $name count [expr {$count + $change}]
  }
  if {$settled} break
}
dict for {name chain} $chains {
  puts [format "clock tree: %s on a chain of %d buffers, %.1f ps against %.1f ps" $name [dict get $chain count] \
    [dict get $chain latency] $sram_target]
}
global_connect

# Report the balanced branches
foreach clock {clk reg_clk} {
  dict for {branch mean} [branch_latencies $clock] {
    puts [format "clock tree: %s branch %s mean latency %.1f ps at the slow corner" $clock $branch $mean]
  }
}

# Read the constraints again against the finished tree, and repair
read_constraints
set ::env(TNS_END_PERCENT) 100
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Lewis-PCR clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer BUFx12_ASAP7_75t_L
set ::clock_delay_count 0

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
proc add_clock_buffer {name input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give each SRAM a leaf buffer of its own at its clock pin
# The buffer hangs on the net that drives its read-data register's leaf buffer, so the macro is clocked at the
# leaf level of the register tree. A plain leaf net would reach the pin over a long wire (over 300 ps).
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set register [read_data_register $inst]
  set leaf_buffer [net_driver [[$register findITerm CLK] getNet]]
  set parent [[[$leaf_buffer getInst] findITerm A] getNet]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set buffer_name clkbuf_sram_[lindex [split $name .] 0]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  $pin connect $net
  add_clock_buffer $buffer_name $parent $net [expr {$x / double($dbu) + $side * 1.5}] [expr {$y / double($dbu)}]
  puts "clock tree: $name clocked by $buffer_name from [$parent getName], beside [$register getName]"
}
global_connect

# Re-read the constraints with the built tree
# The port budgets are set against the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
  set block [ord::get_db_block]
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

# Delay the early branches of clk
# The tree builder balances the clock gates' branches against the free branch only coarsely (27 ps apart at
# the slow corner on the first build). Each branch that is early by more than half a buffer stage gets a chain
# of buffers ahead of its gate, or ahead of the free branch's first buffer. One BUFx12 stage adds about 22 ps
# at the slow corner.
set stage 22.5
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
  lassign [$load getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set input [$load getNet]
    set name clkbuf_delay_[incr ::clock_delay_count]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    add_clock_buffer $name $input $output [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]
  }
}
global_connect
estimate_parasitics -placement

# Report the balanced branches
foreach clock {clk reg_clk} {
  dict for {branch mean} [branch_latencies $clock] {
    puts [format "clock tree: %s branch %s mean latency %.1f ps at the slow corner" $clock $branch $mean]
  }
}

# Repair setup and hold against the built tree
set ::env(TNS_END_PERCENT) 100
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

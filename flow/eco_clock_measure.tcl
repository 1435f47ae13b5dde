# Lewis-PCR clock leaf measurement for the ECO's clock balance, at one corner

# One corner a session, as the own clock check reads the tree: with both corners loaded, a latency behind a
# clock gate can mix them. The tree is measured without the derates, from the routed parasitics.
set corner $::env(ECO_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(ECO_SPEF)

# Leaf driver sizes tried on every leaf, and chain buffer sizes on every SRAM
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc clock_pin_latency {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Latencies of a list of register clock pins: mean, minimum and maximum
proc latency_summary {pins} {
  set values [lmap pin $pins { clock_pin_latency $pin }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.2f %.2f %.2f" $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return $pin }
  }
  return NULL
}

# The branch of a clock net: the clock gate above it, or the port
# The buffers between are listed from the net's driver upward.
proc clock_path {net} {
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list "port:[expr {[llength $ports] ? [[lindex $ports 0] getName] : {none}}]" $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list "gate:[$inst getName]" $buffers] }
    if {![regexp {^(BUF|HB)} $master]} { return [list "cell:[$inst getName]" $buffers] }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list unknown $buffers]
}

# Collect the register clock pins of each leaf net, and the SRAM clock pins
set leaves [dict create]
set leaf_clocks [dict create]
set srams {}
foreach clock {clk reg_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $iterm
      continue
    }
    set net [$iterm getNet]
    dict set leaf_clocks [$net getName] $clock
    dict lappend leaves [$net getName] $iterm
  }
}

set output [open $::env(ECO_CLOCK_TABLE) w]
puts $output "# clock leaf latencies at the $corner corner, ps, written by flow/eco_clock_measure.tcl"
set dbu [$block getDbUnitsPerMicron]
set swapped 0
dict for {name pins} $leaves {
  set net [$block findNet $name]
  lassign [clock_path $net] branch buffers
  set driver [net_driver $net]
  set master none
  set location "0 0"
  # A leaf whose net also drives further clock buffers is a mixed net: a stage ahead of its driver would move
  # them too. The tree builder's dummy loads (clkload, output unconnected) don't count.
  set mixed 0
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT" || ![regexp {^(BUF|HB)} [[[$sink getInst] getMaster] getName]]} continue
    set next [[[$sink getInst] findITerm Y] getNet]
    if {$next ne "NULL" && [llength [$next getITerms]] > 1} { set mixed 1 }
  }
  if {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    lassign [[$driver getInst] getLocation] x y
    set location [format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set centre [format "%.2f %.2f" [expr {$xs / $dbu / [llength $pins]}] [expr {$ys / $dbu / [llength $pins]}]]
  puts $output [format "LEAF %s %s %s %s %s %d %s %s %s %d %s" [dict get $leaf_clocks $name] $branch $name \
    [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}] $master [llength $pins] \
    [latency_summary $pins] $location $centre $mixed [join [concat [list -] [lrange $buffers 1 end]] ,]]
  # Try each leaf driver size and put the driver back
  if {$driver ne "NULL" && [lsearch -exact $::leaf_sizes $master] >= 0} {
    set inst [$driver getInst]
    set original [$inst getMaster]
    foreach size $::leaf_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      puts $output "SIZE $name $size [latency_summary $pins]"
    }
    $inst swapMaster $original
    incr swapped
  }
}

# SRAM clock pins, with the sizes of the buffer that drives each
foreach iterm $srams {
  set inst [$iterm getInst]
  set driver [net_driver [$iterm getNet]]
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  puts $output [format "SRAM %s %s %s %.2f" [$inst getName] [$buffer getName] $master [clock_pin_latency $iterm]]
  if {[lsearch -exact $::leaf_sizes $master] >= 0} {
    set original [$buffer getMaster]
    foreach size $::leaf_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      puts $output [format "SRAMSIZE %s %s %.2f" [$inst getName] $size [clock_pin_latency $iterm]]
    }
    $buffer swapMaster $original
  }
}
close $output
puts "eco clock: [dict size $leaves] leaves and [llength $srams] SRAM pins measured at the $corner corner, $swapped leaf drivers sized in turn"

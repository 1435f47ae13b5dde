# Lewis-PCR post-route clock balance: apply a plan from flow/eco_clock_plan.py to the routed database

# The plan sizes leaf drivers and SRAM chain buffers, puts delay stages ahead of them, and drives a few far
# leaves from the net above their parent ("pull"). Only the nets whose pins change are routed again, so the
# routed latencies that the plan was made from hold for every other leaf. The session reads no parasitics:
# the plan was made from them, and this round changes only clock nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

eco_load 5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_read_constraints func
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Read the plan
set actions {}
set plan [open $::env(ECO_CLOCK_PLAN)]
foreach line [split [read $plan] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {![regexp {^(SIZE|STAGE|PULL) (\S+)(?: (\S+))?$} $line -> action name value]} {
    error "eco clock: unparsed plan line: $line"
  }
  if {[$block findInst $name] eq "NULL"} {
    error "eco clock: plan names $name, which the database does not hold"
  }
  lappend actions [list $action $name $value]
}
close $plan

eco_record

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} { return $pin }
  }
  error "eco clock: [$net getName] has no driving cell"
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Sizes first, then pulls, then stages, so that a stage goes ahead of the sized driver
# New cells are numbered on from those of earlier rounds.
set counts [dict create SIZE 0 STAGE 0 PULL 0]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(balance|pull)_(\d+)$} [$inst getName] -> kind number]} {
    set kind [string toupper [expr {$kind eq "balance" ? "stage" : $kind}]]
    if {$number > [dict get $counts $kind]} { dict set counts $kind $number }
  }
}
set first_stage [dict get $counts STAGE]
set first_pull [dict get $counts PULL]
set stage_cell [[ord::get_db] findMaster $::env(ECO_CLOCK_STAGE_CELL)]
set pull_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach kind {SIZE PULL STAGE} {
  foreach entry $actions {
    lassign $entry action name value
    if {$action ne $kind} continue
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    set above [$input getNet]
    lassign [$driver getLocation] x y
    switch $action {
      SIZE {
        $driver swapMaster [[ord::get_db] findMaster $value]
        dict incr counts SIZE
      }
      PULL {
        # The parent buffer drives this leaf over a long wire: drive the leaf from a new buffer on the net
        # that feeds the parent, halfway between that net's driver and the leaf's driver.
        set parent [[driver_of $above] getInst]
        set feed [[$parent findITerm A] getNet]
        lassign [[[driver_of $feed] getInst] getLocation] sx sy
        dict incr counts PULL
        set pull [odb::dbInst_create $block $pull_cell clkbuf_pull_[dict get $counts PULL]]
        if {$pull eq "NULL"} { error "eco clock: clkbuf_pull_[dict get $counts PULL] exists already" }
        set output [clock_net clkbuf_pull_[dict get $counts PULL]_net]
        $input disconnect
        [$pull findITerm A] connect $feed
        [$pull findITerm Y] connect $output
        $input connect $output
        place_at $pull [expr {($x + $sx) / 2.0}] [expr {($y + $sy) / 2.0}]
        puts "eco clock: $name now hangs on [$pull getName] from [$feed getName], no longer behind [$parent getName]"
      }
      STAGE {
        $input disconnect
        set net $above
        for {set index 1} {$index <= $value} {incr index} {
          dict incr counts STAGE
          set stage [odb::dbInst_create $block $stage_cell clkbuf_balance_[dict get $counts STAGE]]
          if {$stage eq "NULL"} { error "eco clock: clkbuf_balance_[dict get $counts STAGE] exists already" }
          set output [clock_net clkbuf_balance_[dict get $counts STAGE]_net]
          [$stage findITerm A] connect $net
          [$stage findITerm Y] connect $output
          place_at $stage [expr {$x - $index * $dbu}] $y
          set net $output
        }
        $input connect $net
      }
    }
  }
}
puts "eco clock: [dict get $counts SIZE] drivers sized, [expr {[dict get $counts STAGE] - $first_stage}] delay\
  stages added, [expr {[dict get $counts PULL] - $first_pull}] leaves pulled"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
eco_commit clock

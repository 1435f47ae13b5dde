# Lewis-PCR post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

# Load the routed database at both corners
# Each round starts from the routed database that the round before left: the functional round from the
# clock balance's, the shift round from the functional round's.
set mode $::env(ECO_MODE)
eco_load 5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the routed parasitics, extracted in a session of their own (flow/eco_extract.tcl)
# Extraction drops the router's patches from the wires in memory, so a session that extracts can't write a
# database whose unchanged wires are kept.
eco_read_parasitics $::env(ECO_SPEF)

# Read the constraints against the built tree
# Only the functional round writes them out, because they go on to the final database.
eco_read_constraints $mode
if {$mode eq "func"} {
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
puts "eco: $mode timing before repair"
eco_report "$mode before repair"

# Record the placement and connections before repair, and start an incremental global route
eco_record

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

eco_commit $mode

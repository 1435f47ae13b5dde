# Lewis-PCR hand-off views

# Read one corner only
# With several corners loaded, a timing model gets the slow corner's delays at the fast one too.
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the model.
set constraints [open $::env(FUNC_SDC)]
set text [read $constraints]
close $constraints
set model_sdc $output/lewis_pcr_model.sdc
set model [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match {set_driving_cell*} $line]} { puts $model $line }
}
close $model
set ::clock_tree_built 1
source $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name lewis_pcr_$corner -cell_name lewis_pcr $output/lewis_pcr_$corner.lib
puts "handoff: wrote lewis_pcr_$corner.lib"

# Write the abstract with the reserved M7 tracks open
# The reservation is held in the database as M7 obstructions, which belong to the chip's buses and not to
# the block, so they are removed from this session's copy before the abstract is written.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "handoff: $removed M7 reservation obstructions left out of the abstract"
  write_abstract_lef $output/lewis_pcr.lef
  puts "handoff: wrote lewis_pcr.lef"
}

# Lewis-PCR power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Centre every M5 strap on an unreserved M7 track (0.080 um plus a multiple of 0.192 um). With the core at
# 1.08 um the offset puts the first strap at 2.192 um, and a pitch of 56 reservation periods keeps the rest
# in phase. The one-cut stacks from M5 to M8 then land on M7 within that single track.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.752 -offset 1.112
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.504 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Each macro gets its own grid so that its M5 straps fall in phase with the core's, whose via stacks to M8
# land on unreserved M7 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch 10.752
set strap_phase [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.112}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {fmod($strap_phase - $left + 100 * $strap_pitch, $strap_pitch / 2)}]
  set grid "macro [$inst getName]"
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 1 -cut_pitch 0.078
}

# Lewis-PCR placed timing at the slow corner

# Read the slow corner only
set library $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $library/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] { read_liberty $lib }
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library/$macro.lib
}
read_db $env(FLOW_ODB)
read_sdc $env(FUNC_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summarize
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# List the worst endpoints
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {net fanout} -digits 1

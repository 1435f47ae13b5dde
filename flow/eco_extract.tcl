# Lewis-PCR ECO extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_timing.tcl

# Extract the routed database in a session that writes no database
# extract_parasitics drops the router's patches from the wires in memory, and a database written after it
# breaks M2 and M3 corner spacing and V1 enclosure wherever a patch stood.
eco_load 5_2_route.odb
eco_extract $::env(ECO_SPEF)

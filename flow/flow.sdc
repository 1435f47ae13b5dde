# Lewis-PCR flow constraints

source $::env(FUNC_SDC)

# Free scan_en so that hold repair also sees the shift paths between neighbouring scan flops.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 355 [get_ports {scan_en scan_in*}]
set_input_delay -clock clk -min 0 [get_ports {scan_en scan_in*}]

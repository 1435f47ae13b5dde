# Lewis-PCR flow constraints

source $::env(FUNC_SDC)

# Free scan_en so that hold repair also sees the shift paths between neighbouring scan flops.
# Time them against the mean clock arrival, as the other ports, or hold repair pads the whole enable tree.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 355 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]

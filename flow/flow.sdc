# Lewis-PCR flow constraints

source $::env(FUNC_SDC)

# Free scan_en so that hold repair also sees the shift paths between neighbouring scan flops.
# Time them against the mean clock arrival, as the other ports, or hold repair pads the whole enable tree.
unset_case_analysis [get_ports scan_en]
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 355 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
# The chains start on reg_clk flops, so their inputs follow reg_clk, as in the shift mode.
set scan_head_outside [at_mean_arrival reg_clk]
set_input_delay {*}$scan_head_outside -max 355 [get_ports scan_in*]
set_input_delay {*}$scan_head_outside -min 0 [get_ports scan_in*]
# Replace their functional bound of one clk period by the shift mode's 7 ns. Counted from the register mean,
# that bound leaves the scan heads about 12 ps of setup, so hold repair leaves them short.
unset_path_exceptions -from [get_ports scan_in*]
set_max_delay 7000 -from [get_ports scan_in*]
# The enable changes only in the shift mode, whose 10 ns period less the 3 ns port budget leaves it 7 ns, so
# setup repair does not size its tree for the core clock.
set_max_delay 7000 -from [get_ports scan_en]

# Time hold between the two clocks as the shift mode does
# One tester clock drives clk and reg_clk in phase during the shift, so the paths between them must meet hold
# with their rising edges together. The functional constraints cut hold there because the clocks are
# asynchronous. Setup stays as the functional mode bounds it.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Lewis-PCR functional mode

# Clocks
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test pins
# Hold test_mode low so that the reset synchronizers are not bypassed in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because capture is the only functional use of the scan flops.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Give the SRAM macros 10% each way, because the kit has only a typical view of them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_* */fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_* */fakeram7_*}]

source /opt/signoff/sdc.tcl

# Input stream on clk
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 355 [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 355 [get_ports s_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_* -filter "direction == output"]

# Output stream on clk
set_input_delay {*}$core_outside -max 445 [get_ports m_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 445 [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_* -filter "direction == output"]

# Register port on reg_clk
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 1800 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$register_outside -min 0 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$register_outside -max 1800 [get_ports csr_* -filter "direction == output"]
set_output_delay {*}$register_outside -min 0 [get_ports csr_* -filter "direction == output"]

# Scan ports
# Bound the scan ports by one clk period instead of giving them a budget. They carry data only in the shift
# mode, which times them against its own budget, but the SI pins keep their setup checks here.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 888.889 -ignore_clock_latency -to [get_ports scan_out*]

# Asynchronous resets
# Bound each reset pin by one period of the fastest clock it reaches in time, because both are asserted
# asynchronously (and gate the handshake outputs directly) and are released only through synchronizers.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The register reset also clears csr_ack directly, so it gets one reg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Bound each direction by one period of the receiving clock. The data is held while a synchronized toggle
# qualifies it, so it must only settle before the receiving side can see that toggle.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Cut hold between the asynchronous clocks, since the toggle synchronizers make it meaningless.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

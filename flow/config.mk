# Lewis-PCR flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = lewis_pcr
export DESIGN_NICKNAME = lewis_pcr
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_SCRIPTS)/flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(FLOW_SCRIPTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# SRAM macros
MACROS = fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# The first flavour gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Leave the adder map empty, because paths through the kit's FAx1 and HAxp5 chains come out slower.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl

# Power grid and M7 reservation
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/reserve_m7.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Timing repair
# Repair only the worst tenth of the violating endpoints while the clocks are ideal, to keep the flow to
# placement short. The repair after the clock tree sees the real clocks.
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The SRAM clock pins are taken off the net while the tree is built and then hung on the register tree.
# Timing is repaired in the post-tree hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Final report
# Give M8 and M9 their resistance, which the platform leaves out, so that the grid analysis can run.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
export SKIP_REPORT_METRICS = 1

# Routing layers
# M8 and M9 carry only the power grid, and every third M7 track belongs to the chip buses.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

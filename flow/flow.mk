# Lewis-PCR physical flow through placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_THREADS ?= 8

# Run ORFS from its own tree with every output under build/flow
# DFFHQx4 has no scan twin, and the platform's own list bars the scan flops and clock gates, so the list is
# replaced on the command line, where the platform cannot overwrite it.
# ORFS runs its steps one at a time (-j1), because some of its targets are written as side effects of others.
# $(1) is the work folder of the run.
orfs_make = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results \
	LOG_DIR=$(1)/logs \
	REPORTS_DIR=$(1)/reports \
	OBJECTS_DIR=$(1)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*'
FLOW_MAKE = $(call orfs_make,$(FLOW_BUILD))

FLOW_CHECK = openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/check_floorplan.tcl

.PHONY: synth floorplan place cts global-route route final eco eco-only eco-route eco-vt eco-finish eco-report place-timing place-picture check-floorplan check-floorplan-selftest flow-clean

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

cts:
	$(FLOW_MAKE) cts

global-route:
	$(FLOW_MAKE) grt

route:
	$(FLOW_MAKE) route

# Fill, final report, netlist and GDS
final:
	$(FLOW_MAKE) finish

# Post-route ECO
# The ECO works on a copy of the routed database in a work folder of its own, so that no result of the main
# flow is overwritten, and ORFS then fills, reports and streams it there. eco-only runs it on the routed
# database in ECO_SOURCE without running the flow's earlier stages again. The synthesized netlist is copied
# along, because sign-off reads every file of the level from one results folder.
ECO_BUILD = $(FLOW_BUILD)/eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_OBJECTS = $(ECO_BUILD)/objects
ECO_SOURCE ?= $(FLOW_RESULTS)
ECO_MAKE = $(call orfs_make,$(ECO_BUILD))
ECO_ROUTE_ATTEMPTS = 3
# Route only the nets that a round changed, and keep every other wire (see flow/eco_timing.tcl); full routes
# the whole database afresh from its guides.
export ECO_ROUTE ?= incremental

# Route the ECO's database in detail, again after removing the wires of pins that lost their access
# The router's log of each round is kept under the round's name.
define eco_route
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
		echo "eco: detailed route of the $(ECO_ROUND) round, attempt $$attempt"; \
		if $(ECO_MAKE) do-5_2_route; then \
			cp $(ECO_BUILD)/logs/5_2_route.log $(ECO_BUILD)/logs/5_2_route_$(ECO_ROUND).log; exit 0; fi; \
		grep -q 'DRT-1231' $(ECO_BUILD)/logs/5_2_route.log || exit 1; \
		$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_unroute.tcl RUN_LOG_NAME_STEM=5_eco_unroute_$$attempt \
			ECO_ROUTE_LOG=$(ECO_BUILD)/logs/5_2_route.log || exit 1; \
	done; \
	echo "eco: detailed route failed $(ECO_ROUTE_ATTEMPTS) times"; exit 1
endef

# Extract the ECO's routed database into $(1), in a session that writes no database
define eco_extract
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_$(2)_extract ECO_SPEF=$(1)
endef

eco: route
	$(MAKE) eco-only

# Hold margin of the shift round, in ps
# The shift round reads the parasitics extracted from the functional round's final route, and the ECO's own
# report on that route equalled sign-off's hold to the tenth of a ps (run closure_route), so its margin need not
# cover an estimate. It keeps the 4 to 6 ps by which flat timing at a top reads hold worse than the block
# alone. The flow's margin of 10 ps would send a round whose reroute moved hold by a few ps into another route
# for no miss at sign-off.
ECO_SHIFT_HOLD_MARGIN = 6

# Clock balance rounds
# Each round measures every clock leaf at both corners from the routed parasitics, plans sizes and delay stages
# (flow/eco_clock_plan.py), applies them and routes the changed nets. The first round also pulls in far leaves
# and takes a stage's delay from the plan's default; the second measures what the first round's stages gave.
ECO_CLOCK_ROUNDS = 1 2 3
ECO_CLOCK_STAGE_CELL = BUFx2_ASAP7_75t_L
ECO_CLOCK_MEASURE = $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_clock_measure.tcl

# The ECO: clock balance, then the functional mode's repair with the balanced tree, then hold in the shift mode
# on the routed result
# Each mode is repaired in a session of its own, because a second mode in one session (read_sdc -mode with
# define_scene) aborted in repair_timing and in the slack queries. A round writes a database for routing only
# when it changed something.
eco-only:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_2_route.odb $(ECO_OBJECTS)/eco_clock_*
	cp $(ECO_SOURCE)/5_2_route.odb $(ECO_RESULTS)/5_2_route_before_eco.odb
	cp $(ECO_SOURCE)/5_2_route.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(MAKE) $(addprefix eco-clock-,$(ECO_CLOCK_ROUNDS))
	$(MAKE) eco-round-func
	$(MAKE) eco-round-shift HOLD_SLACK_MARGIN=$(ECO_SHIFT_HOLD_MARGIN)
	$(MAKE) eco-vt
	$(MAKE) eco-finish eco-report

eco-clock-%:
	rm -f $(ECO_RESULTS)/5_1_grt.odb
	$(call eco_extract,$(ECO_OBJECTS)/eco_clock_$*.spef,clock_$*)
	for corner in slow fast; do \
		$(ECO_CLOCK_MEASURE) RUN_LOG_NAME_STEM=5_eco_clock_$*_measure_$$corner ECO_CORNER=$$corner \
			ECO_SPEF=$(ECO_OBJECTS)/eco_clock_$*.spef ECO_CLOCK_TABLE=$(ECO_OBJECTS)/eco_clock_$*_$$corner.txt \
			|| exit 1; \
	done
	previous=$$(($* - 1)); \
	if [ $$previous -ge 1 ]; then \
		options="--previous $(ECO_OBJECTS)/eco_clock_$$previous.plan $(ECO_OBJECTS)/eco_clock_$${previous}_slow.txt $(ECO_OBJECTS)/eco_clock_$${previous}_fast.txt"; \
	else options=--pull; fi; \
	python3 $(FLOW_ROOT)/flow/eco_clock_plan.py $(ECO_OBJECTS)/eco_clock_$*_slow.txt \
		$(ECO_OBJECTS)/eco_clock_$*_fast.txt $(ECO_OBJECTS)/eco_clock_$*.plan $$options \
		| tee $(ECO_BUILD)/logs/5_eco_clock_$*_plan.log
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_eco_clock_$* \
		ECO_CLOCK_PLAN=$(ECO_OBJECTS)/eco_clock_$*.plan ECO_CLOCK_STAGE_CELL=$(ECO_CLOCK_STAGE_CELL)
	if [ -f $(ECO_RESULTS)/5_1_grt.odb ]; then $(MAKE) eco-route ECO_ROUND=clock_$*; fi

# A repair round of one mode
eco-round-%:
	rm -f $(ECO_RESULTS)/5_1_grt.odb
	$(call eco_extract,$(ECO_OBJECTS)/eco_$*.spef,$*)
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco_$* ECO_MODE=$* \
		ECO_SPEF=$(ECO_OBJECTS)/eco_$*.spef
	if [ -f $(ECO_RESULTS)/5_1_grt.odb ]; then $(MAKE) eco-route ECO_ROUND=$*; fi

# Swap the logic of paths that the last route left under the setup margin to SLVT, which needs no new route
eco-vt:
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_vt_extract \
		ECO_SPEF=$(ECO_BUILD)/objects/eco_vt.spef
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_eco_vt \
		ECO_SPEF=$(ECO_BUILD)/objects/eco_vt.spef

eco-route:
	$(eco_route)

# Fill, final report, netlist and GDS of the ECO's routed database
eco-finish:
	$(ECO_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing of the ECO's final database in both modes, from its own extraction
eco-report:
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report_func ECO_MODE=func
	$(ECO_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report_shift ECO_MODE=shift

place-timing: place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FUNC_SDC=$(FLOW_ROOT)/constraints/func.sdc \
		openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/place_timing.tcl \
		| tee $(FLOW_BUILD)/reports/place_timing.rpt

place-picture: place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/3_place.def; exit' | openroad -no_init -no_splash
	PICTURE_DEF=$(FLOW_BUILD)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/reports/3_place.png klayout -b -r $(FLOW_ROOT)/flow/layout_picture.py

check-floorplan: place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb $(FLOW_CHECK)

# Damage a copy of the placed database, and expect the check to reject it.
check-floorplan-selftest: place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DAMAGED_ODB=$(FLOW_BUILD)/damaged.odb \
		openroad -exit -no_init -no_splash $(FLOW_ROOT)/flow/damage_floorplan.tcl
	@if FLOW_ODB=$(FLOW_BUILD)/damaged.odb $(FLOW_CHECK); then \
		echo "check-floorplan-selftest: the damaged floorplan passed"; exit 1; \
	else \
		echo "check-floorplan-selftest: the damaged floorplan was rejected"; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

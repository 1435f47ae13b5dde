# Lewis-PCR own checks after the flow

CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_CTS_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CHECK_GRT_LOG ?= $(FLOW_BUILD)/logs/5_1_grt.log
CHECK_DIR = $(FLOW_BUILD)/checks
CHECK_OPENROAD = openroad -exit -no_init -no_splash
MATCH_DIR = $(FLOW_ROOT)/build/match

FLOW_CHECKS = check-reservation check-vt check-utilization check-clocks
OWN_CHECKS = $(FLOW_CHECKS) check-matching

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

own-checks: $(OWN_CHECKS)

own-checks-selftest: $(addsuffix -selftest,$(OWN_CHECKS))

$(CHECK_DIR):
	mkdir -p $@

# Run a check on a damaged input and require it to fail on each named rule
# $(1) is the target, $(2) the command and $(3) the rules, each quoted.
define expect_failure
	@echo "$(1): running the check on the damaged input"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECK_DIR)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): the damaged input passed"; exit 1; fi; \
	for rule in $(3); do \
		grep -q "^FAIL  $$rule" $(CHECK_DIR)/$(1).log || { echo "$(1): no failure of $$rule"; exit 1; }; \
	done; \
	echo "$(1): the damaged input was rejected"
endef

# M7 reservation and global route overflow
RESERVATION_CHECK = $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/check_reservation.tcl

RESERVATION_DAMAGED = FLOW_ODB=$(CHECK_DIR)/damaged_reservation.odb GRT_LOG=$(CHECK_DIR)/damaged_grt.log $(RESERVATION_CHECK)

check-reservation:
	FLOW_ODB=$(CHECK_ODB) GRT_LOG=$(CHECK_GRT_LOG) $(RESERVATION_CHECK)

# Put a signal wire, a strap and a pin on reserved tracks, and overflow into the route log.
check-reservation-selftest: | $(CHECK_DIR)
	FLOW_ODB=$(CHECK_ODB) FLOW_DAMAGED_ODB=$(CHECK_DIR)/damaged_reservation.odb \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_reservation.tcl
	sed -E 's|^(Total .*/ +)0$$|\17|' $(CHECK_GRT_LOG) > $(CHECK_DIR)/damaged_grt.log
	echo '[INFO GRT-0096] Final congestion report:' >> $(CHECK_DIR)/damaged_grt.log
	$(call expect_failure,$@,$(RESERVATION_DAMAGED),'signal wires' 'power wires' 'pins' 'congestion tables' 'overflow ')

# SLVT share
VT_CHECK = $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/check_vt.tcl

check-vt:
	FLOW_ODB=$(CHECK_ODB) $(VT_CHECK)

# Swap cells to their SLVT twins until 40% of the cells are SLVT.
check-vt-selftest: | $(CHECK_DIR)
	FLOW_ODB=$(CHECK_ODB) FLOW_DAMAGED_ODB=$(CHECK_DIR)/damaged_vt.odb \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_vt.tcl
	$(call expect_failure,$@,FLOW_ODB=$(CHECK_DIR)/damaged_vt.odb $(VT_CHECK),'SLVT share')

# Utilization and outline
UTILIZATION_CHECK = $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/check_utilization.tcl

check-utilization:
	FLOW_ODB=$(CHECK_ODB) $(UTILIZATION_CHECK)

# Add unplaced flops worth three points of utilization.
check-utilization-selftest: | $(CHECK_DIR)
	FLOW_ODB=$(CHECK_ODB) FLOW_DAMAGED_ODB=$(CHECK_DIR)/damaged_utilization.odb \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_utilization.tcl
	$(call expect_failure,$@,FLOW_ODB=$(CHECK_DIR)/damaged_utilization.odb $(UTILIZATION_CHECK),'utilization')

# Clock skew and insertion delay, one corner a session
# ORFS runs each session, so that the corner's Liberty files are the flow's own. The bars are judged on the
# final database with its extracted parasitics, the clock that sign-off times.
CLOCK_CHECK = $(FLOW_MAKE) --no-print-directory run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_clocks.tcl
CLOCK_RUNS = final-slow final-fast

CLOCK_DAMAGED = CLOCK_ODB=$(CHECK_DIR)/damaged_clocks.odb CLOCK_SPEF= CLOCK_CORNER=slow \
	$(CLOCK_CHECK) RUN_LOG_NAME_STEM=check_clocks_selftest

check-clocks: $(addprefix check-clocks-,$(CLOCK_RUNS))

# The tree stage's figures, on the tree builder's estimate, are reported and not judged: the estimate puts
# every clock wire on M5, the router puts most leaf nets on M2 and M3, and the ECO balances the routed tree
# (plan, clocking section, "Clock balance after routing"). The report fails only if a session does not finish
# its figures.
.PHONY: report-clocks-cts
report-clocks-cts: report-clocks-cts-slow report-clocks-cts-fast

report-clocks-cts-%: | $(CHECK_DIR)
	@CLOCK_ODB=$(CHECK_CTS_ODB) CLOCK_SPEF= CLOCK_CORNER=$* $(CLOCK_CHECK) RUN_LOG_NAME_STEM=report_clocks_cts_$* \
		> $(CHECK_DIR)/$@.log 2>&1; cat $(CHECK_DIR)/$@.log; \
	grep -q '^check_clocks: [0-9]* failed' $(CHECK_DIR)/$@.log || \
		{ echo "$@: the session did not finish its figures"; exit 1; }; \
	echo "$@: tree-stage figures reported, not judged"

check-clocks-final-%:
	CLOCK_ODB=$(CHECK_ODB) CLOCK_SPEF=$(CHECK_SPEF) CLOCK_CORNER=$* $(CLOCK_CHECK) RUN_LOG_NAME_STEM=check_clocks_final_$*

# Hang one register and one SRAM on the clock port, ahead of the tree.
check-clocks-selftest: | $(CHECK_DIR)
	FLOW_ODB=$(CHECK_CTS_ODB) FLOW_DAMAGED_ODB=$(CHECK_DIR)/damaged_clocks.odb \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_clocks.tcl
	$(call expect_failure,$@,$(CLOCK_DAMAGED),'clk global skew' 'clk SRAM clock pins')

# Matching cycles against 65,536/L
MATCHING_CHECK = python3 $(FLOW_ROOT)/tests/unit/match/check_cycles.py
MATCHING_DAMAGED = $(MATCHING_CHECK) $(CHECK_DIR)/match_late.log $(CHECK_DIR)/match_missing.log $(MATCH_DIR)/run_8.log

check-matching:
	$(FLOW_ROOT)/tests/unit/match/run.sh
	$(MATCHING_CHECK) $(foreach lanes,2 4 8,$(MATCH_DIR)/run_$(lanes).log)

# Move one figure past its bound and drop another log's figures.
check-matching-selftest: check-matching | $(CHECK_DIR)
	sed -E 's/^(FIGURE last_correspondence_cycle )[0-9]+( .* case 0)$$/\199999\2/' $(MATCH_DIR)/run_2.log > $(CHECK_DIR)/match_late.log
	grep -v '^FIGURE' $(MATCH_DIR)/run_4.log > $(CHECK_DIR)/match_missing.log
	$(call expect_failure,$@,$(MATCHING_DAMAGED),'2 lanes case 0' '4 lanes')

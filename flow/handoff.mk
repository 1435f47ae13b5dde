# Lewis-PCR hand-off views and their checks

# The views are written from HANDOFF_RESULTS, the ECO's final database that sign-off reads, into HANDOFF. Each
# step runs an own script through ORFS's run target, which loads the design's settings and rebuilds nothing.
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_LOG ?= handoff
HANDOFF_RUN = $(FLOW_MAKE) --no-print-directory run HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff handoff-views handoff-abstract handoff-copies check-abstract check-abstract-selftest \
	check-liberty check-liberty-selftest check-handoff-repeat check-handoff-repeat-selftest

# GDS, abstract, timing models at both corners, netlist, parasitics and constraints for the chip, then every
# check of the views with its self-test
# It reads the database that make signoff built and builds nothing itself, so a missing database fails it.
# Every check runs even after a failure, and the target fails if any of them did.
HANDOFF_CHECKS = check-abstract check-abstract-selftest check-liberty check-liberty-selftest \
	check-handoff-repeat check-handoff-repeat-selftest

handoff:
	@test -f $(HANDOFF_RESULTS)/6_final.odb || \
		{ echo "handoff: $(HANDOFF_RESULTS)/6_final.odb is missing; run make signoff first"; exit 1; }
	$(MAKE) handoff-views
	$(MAKE) -k $(HANDOFF_CHECKS)

handoff-views: handoff-copies handoff-abstract $(addprefix handoff-constraints-,$(HANDOFF_MODES))

$(HANDOFF):
	mkdir -p $@

# Copy the signed-off layout and netlist
# The GDS holds the fill cells and the macros' layouts, merged by the flow.
handoff-copies: | $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/lewis_pcr.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/lewis_pcr.v

handoff-abstract: | $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=$(HANDOFF_LOG)_abstract

# Parasitics and timing model, one corner a session
handoff-timing-%: | $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=$(HANDOFF_LOG)_$* HANDOFF_CORNER=$*

# Constraints of one mode, resolved on both corners' parasitics
handoff-constraints-%: $(addprefix handoff-timing-,$(HANDOFF_CORNERS))
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=$(HANDOFF_LOG)_sdc_$* HANDOFF_MODE=$*

# Abstract against the routed database
ABSTRACT_CHECK = $(FLOW_MAKE) --no-print-directory run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_abstract.tcl \
	FLOW_ODB=$(HANDOFF_RESULTS)/6_final.odb

check-abstract:
	$(ABSTRACT_CHECK) RUN_LOG_NAME_STEM=check_abstract ABSTRACT_LEF=$(HANDOFF)/lewis_pcr.lef

# Move a pin, put another on the wrong layer, close one reserved gap and obstruct an implant layer.
check-abstract-selftest: | $(CHECK_DIR)
	ABSTRACT_LEF=$(HANDOFF)/lewis_pcr.lef ABSTRACT_DAMAGED=$(CHECK_DIR)/damaged.lef \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_abstract.tcl
	$(call expect_failure,$@,$(ABSTRACT_CHECK) RUN_LOG_NAME_STEM=check_abstract_selftest ABSTRACT_LEF=$(CHECK_DIR)/damaged.lef,'signal pins' 'reserved gaps' 'obstruction layers')

# Timing models against the routed block, one corner a session
LIBERTY_CHECK = $(FLOW_MAKE) --no-print-directory run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_liberty.tcl \
	CHECK_ODB=$(HANDOFF_RESULTS)/6_final.odb

check-liberty: $(addprefix check-liberty-,$(HANDOFF_CORNERS))

check-liberty-%:
	$(LIBERTY_CHECK) RUN_LOG_NAME_STEM=check_liberty_$* CHECK_CORNER=$* \
		LIBERTY_FILE=$(HANDOFF)/lewis_pcr_$*.lib CHECK_SPEF=$(HANDOFF)/lewis_pcr_$*.spef

# Shift one setup and one clock-to-output figure of the fast model, and move one hold arc to the falling edge.
check-liberty-selftest: | $(CHECK_DIR)
	LIBERTY_FILE=$(HANDOFF)/lewis_pcr_fast.lib LIBERTY_DAMAGED=$(CHECK_DIR)/damaged_fast.lib \
		$(CHECK_OPENROAD) $(FLOW_ROOT)/flow/damage_liberty.tcl
	$(call expect_failure,$@,$(LIBERTY_CHECK) RUN_LOG_NAME_STEM=check_liberty_selftest CHECK_CORNER=fast LIBERTY_FILE=$(CHECK_DIR)/damaged_fast.lib CHECK_SPEF=$(HANDOFF)/lewis_pcr_fast.spef,'setup' 'hold' 'clock to output')

# Two writes of the views from one database
REPEAT_DIR = $(FLOW_BUILD)/handoff_repeat
REPEAT_CHECK = $(CHECK_OPENROAD) $(FLOW_ROOT)/flow/check_repeat.tcl

check-handoff-repeat:
	rm -rf $(REPEAT_DIR)
	$(MAKE) handoff-views HANDOFF=$(REPEAT_DIR)/first HANDOFF_LOG=handoff_first
	$(MAKE) handoff-views HANDOFF=$(REPEAT_DIR)/second HANDOFF_LOG=handoff_second
	FIRST_DIR=$(REPEAT_DIR)/first SECOND_DIR=$(REPEAT_DIR)/second $(REPEAT_CHECK)

# Change one line of a linked copy of the first write, and leave one file out.
check-handoff-repeat-selftest: | $(CHECK_DIR)
	rm -rf $(CHECK_DIR)/repeat_damaged
	cp -rl $(REPEAT_DIR)/first $(CHECK_DIR)/repeat_damaged
	sed -i '0,/^  SIZE /s/^  SIZE .*/  SIZE 1 BY 1 ;/' $(CHECK_DIR)/repeat_damaged/lewis_pcr.lef
	rm $(CHECK_DIR)/repeat_damaged/lewis_pcr_shift.sdc
	$(call expect_failure,$@,FIRST_DIR=$(REPEAT_DIR)/first SECOND_DIR=$(CHECK_DIR)/repeat_damaged $(REPEAT_CHECK),'views' 'lewis_pcr.lef' 'lewis_pcr_shift.sdc')

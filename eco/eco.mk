# Lewis-PCR start commit ECO

# The patched RTL and testbench live in build/eco, made from rtl/, tb/ and the patch. rtl/ and tb/ stay those
# of the routed database that the ECO starts from, so that make rebuilds it.
ECO_SOURCES = build/eco
ECO_PATCH = eco/start_commit.patch
ECO_SOURCES_STAMP = $(ECO_SOURCES)/.patched
ECO_SIGNOFF_CONFIG = eco/lewis_pcr.toml

.PHONY: eco-sources eco-start-synth eco-start eco-start-only eco-bench eco-xreset eco-signoff eco-checks eco-handoff

eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesize the patched RTL
# Sign-off proves the ECO's final netlist equal to this netlist, register by register, and the ECO takes the
# names of its new registers from it.
ECO_START_SYNTH = $(FLOW_BUILD)/eco_synth

eco-start-synth: eco-sources
	$(call orfs_make,$(ECO_START_SYNTH)) synth \
		VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_SOURCES)/rtl/*.sv)))"

# Patch the signed-off database
# The ECO works on a copy of the first ECO's routed database in a work folder of its own, routes the nets
# that it changed, and then fills, reports and streams the result there. eco-start-only starts from the
# first ECO's results without running the flow or that ECO again.
ECO_START_BUILD = $(FLOW_BUILD)/eco_start
ECO_START_RESULTS = $(ECO_START_BUILD)/results

eco-start: eco eco-start-synth
	$(MAKE) eco-start-only

eco-start-only:
	mkdir -p $(ECO_START_RESULTS) $(ECO_START_BUILD)/objects
	rm -f $(ECO_START_RESULTS)/5_1_grt.odb $(ECO_START_RESULTS)/5_2_route.odb
	cp $(ECO_RESULTS)/5_2_route.odb $(ECO_START_RESULTS)/5_2_route.odb
	cp $(ECO_START_SYNTH)/results/1_2_yosys.v $(ECO_START_RESULTS)/1_2_yosys.v
	$(call orfs_make,$(ECO_START_BUILD)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_eco_start_extract ECO_SPEF=$(ECO_START_BUILD)/objects/eco_start.spef
	$(call orfs_make,$(ECO_START_BUILD)) run RUN_SCRIPT=$(FLOW_ROOT)/eco/start_commit.tcl RUN_LOG_NAME_STEM=5_eco_start \
		ECO_SPEF=$(ECO_START_BUILD)/objects/eco_start.spef
	$(MAKE) eco-route ECO_BUILD=$(ECO_START_BUILD) ECO_ROUND=start
	$(MAKE) eco-finish eco-report ECO_BUILD=$(ECO_START_BUILD)

# Lock, design, bench, coverage and mutants of the patched RTL
eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/eco_bench

# Four-state reset simulation of the patched RTL
eco-xreset: eco-sources
	tests/xreset/run.sh --rtl $(ECO_SOURCES)/rtl --out $(ECO_SOURCES)/xreset

# Sign-off of the patched database, then the own checks on it
ECO_START_CHECKS = CHECK_ODB=$(abspath $(ECO_START_RESULTS))/6_final.odb \
	CHECK_SPEF=$(abspath $(ECO_START_RESULTS))/6_final.spef SCAN_NETLIST=$(ECO_START_RESULTS)/6_final.v

eco-signoff: eco-sources
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(OUT)/eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks: eco-sources
	status=0; \
	$(MAKE) -k own-checks own-checks-selftest scan-sim scan-sim-selftest eco-xreset report-clocks-cts \
		$(ECO_START_CHECKS) || status=1; \
	exit $$status

# Hand-off views of the patched database
eco-handoff:
	$(MAKE) handoff HANDOFF_RESULTS=$(ECO_START_RESULTS) HANDOFF=$(FLOW_BUILD)/handoff_start

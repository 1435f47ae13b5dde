# Lewis-PCR scan shift and four-state reset checks

SCAN_NETLIST ?= build/flow/results/6_final.v

.PHONY: scan-sim scan-sim-selftest xreset-sim xreset-selftest

# Flush every chain of the final netlist, or of any netlist or database given as SCAN_NETLIST
scan-sim:
	tests/scan/run.sh $(SCAN_NETLIST)

# Damage copies of the same netlist, and expect the check to reject each one
scan-sim-selftest:
	tests/scan/selftest.sh $(SCAN_NETLIST)

xreset-sim:
	tests/xreset/run.sh

xreset-selftest:
	tests/xreset/selftest.sh

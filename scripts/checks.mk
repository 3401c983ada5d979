# SCAN SHIFT
# Netlist and chain file default to the core's final results and can be set
# on the command line to check any other netlist.
SCAN_RESULTS = build/core/results/ihp-sg13g2/leatherback_core/base
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_BUILD ?= build/scan-shift

# RESET X
RESET_DESIGN ?= design.json
RESET_BUILD ?= build/reset-x

.PHONY: scan-shift reset-x

scan-shift:
	scripts/scan_shift/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)

reset-x:
	scripts/reset_x/reset_x.sh $(RESET_DESIGN) $(RESET_BUILD)

# Leatherback-RFS: RTL, bench, models, flow and sign-off of both levels.

SHELL = /bin/bash
.DEFAULT_GOAL = help

CORE_CFG = signoff/leatherback_core.toml
CHIP_CFG = signoff/leatherback_chip.toml

.PHONY: help ci bench bench-core signoff chip-signoff

help:
	@echo "make ci         what CI runs: bench of both levels, coverage, mutants, core placement, floorplan check, early sign-off, reset simulation"
	@echo "make bench      the chip testbench under sign-off"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make core-place the core through global placement"
	@echo "make signoff    both levels to GDS, sign-off at each level and the project's own checks (hours)"
	@echo "make views      hand-off views of both levels in build/views, after both levels' sign-off (hours; views-collect only copies)"

# BENCH
bench:
	signoff run $(CHIP_CFG) --only lock,design,bench --out build/signoff-chip-bench

bench-core:
	signoff run $(CORE_CFG) --only lock,design,bench --out build/signoff-core-bench

# CI
# Sign-off's verdict is OPEN (exit 0) while every failure stands in signoff/pending.
ci:
	signoff run $(CORE_CFG) --only lock,design,bench --out build/signoff-core-ci
	signoff run $(CHIP_CFG) --only lock,design,bench,coverage,mutants --out build/signoff-chip-ci
	$(MAKE) core-place
	$(MAKE) check-floorplan
	$(MAKE) core-early
	$(MAKE) chip-early
	$(MAKE) reset-x

# SIGN-OFF
# Both levels from the sources to GDS, the command at each level, then the
# project's own checks. make -k runs every part and reports each failure.
OWN_CHECKS = check-floorplan-final scan-shift reset-x first-word antenna-gds chip-tm2 flat-timing fill-timing clock-slew board-sheet views-table pad-list

signoff: core-signoff core-views chip-signoff $(OWN_CHECKS)

chip-signoff: chip-seal
	signoff run $(CHIP_CFG) -j $(SIGNOFF_CORES) --out build/signoff/leatherback_chip

# VIEWS
include flow/views.mk

include flow/flow.mk
include flow/chip_targets.mk
include flow/fill.mk
include scripts/checks.mk
include scripts/timing.mk
include model/model.mk

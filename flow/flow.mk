# Physical flow of both levels. Included by the top Makefile and run from the
# project's root, so every path here is relative to it.

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
CORE_FLOW = $(ORFS) DESIGN_CONFIG=flow/core.mk WORK_HOME=build/core
CHIP_FLOW = $(ORFS) DESIGN_CONFIG=flow/chip.mk WORK_HOME=build/chip
CORE_RESULTS = build/core/results/ihp-sg13g2/leatherback_core/base
CORE_LOGS = build/core/logs/ihp-sg13g2/leatherback_core/base
CHIP_RESULTS = build/chip/results/ihp-sg13g2/leatherback_chip/base
OPENROAD = openroad -no_init -no_splash -exit

# CORE
.PHONY: core-synth core-floorplan core-place core-cts core-route core-final core-views
.PHONY: core-signoff core-abstract core-placed-timing core-picture core-early

# Stages whose inputs are unchanged in content are kept (flow/stamps.py).
STAMPS = python3 flow/stamps.py

core-synth:
	$(STAMPS) restore core
	$(CORE_FLOW) synth
	$(STAMPS) save core synth

core-floorplan:
	$(STAMPS) restore core
	$(CORE_FLOW) floorplan
	$(STAMPS) save core floorplan

# CI runs the core through placement and timing repair and stops on any of the
# flow's guards. The repaired database replaces 3_place.odb, so the guards,
# the early sign-off and the clock tree all start from it.
core-place:
	$(STAMPS) restore core
	$(CORE_FLOW) place place_repair_timing
	cp -p $(CORE_RESULTS)/3_6_place_repair_timing.odb $(CORE_RESULTS)/3_place.odb
	LOG_DIR=$(CORE_LOGS) $(OPENROAD) flow/check_place.tcl \
	  -log build/core/check_place.log
	$(STAMPS) save core place

# Hold in test mode is repaired in a session of its own on the shift
# constraints, after the flow's own repair in func. The rebuffer chains of
# the repairs after the tree are then taken out in another.
core-cts: core-place
	$(STAMPS) restore core
	$(CORE_FLOW) cts
	if [ ! $(CORE_RESULTS)/4_3_chains.odb -nt $(CORE_RESULTS)/4_1_cts.odb ]; then \
	  $(CORE_FLOW) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	  $(CORE_FLOW) run RUN_SCRIPT=flow/cts_chains.tcl RUN_LOG_NAME_STEM=4_3_chains && \
	  cp -p $(CORE_RESULTS)/4_3_chains.odb $(CORE_RESULTS)/4_cts.odb; fi
	$(STAMPS) save core cts

# Routing runs on more threads than the rest.
ROUTE_CORES = 12

core-route: core-cts
	$(STAMPS) restore core
	$(CORE_FLOW) route NUM_CORES=$(ROUTE_CORES)
	$(STAMPS) save core route

# The ECO stage runs on the routed core in sessions of its own. It extracts
# 5_3_fillcell.odb, leads the clock loads over the clock-path limit and
# repairs hold in test mode on the shift constraints, then slew, setup and
# hold in func, routes the changed nets into 5_route.odb and extracts that
# again into 5_route_eco.txt. A second pass runs on 5_route.odb when that
# extraction still shows a hold miss, since the nets that the clock step
# changes keep their old parasitics until they are routed (run 025), or a
# pin over its slew, capacitance or fanout limit, since an antenna diode
# counts as a load (trial 026a). The stage is kept, like a stage of the flow,
# while its inputs are unchanged in content.
CORE_ECO = $(CORE_FLOW) run NUM_CORES=$(ROUTE_CORES)
eco_pass = ECO_EXTRACT_ODB=$(1) ECO_SPEF_STEM=5_4_eco \
	    $(CORE_ECO) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract$(2) && \
	  ECO_INPUT_ODB=$(1) $(CORE_ECO) RUN_SCRIPT=flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift$(2) && \
	  $(CORE_ECO) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(2) && \
	  $(CORE_ECO) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route$(2) && \
	  ECO_EXTRACT_ODB=5_route.odb ECO_SPEF_STEM=5_route_eco \
	    $(CORE_ECO) RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract$(2)
ECO_MISS = awk '$$1 == "worst" && $$2 == "hold" && $$4 < 0 { miss = 1 } \
	  $$2 == "violations" && $$3 > 0 { miss = 1 } END { exit !miss }' \
	  $(CORE_RESULTS)/5_route_eco.txt
# Last, the clk_half divider's output gets a buffer beside the flop, which the
# timer's data limit does not ask for (flow/eco_divider.tcl), and both nets
# are routed as in the passes.
divider_pass = $(CORE_ECO) RUN_SCRIPT=flow/eco_divider.tcl RUN_LOG_NAME_STEM=5_7_divider && \
	  $(CORE_ECO) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_divider_route
.PHONY: core-eco

core-eco: core-route
	$(STAMPS) restore core
	if ! $(STAMPS) check core eco; then \
	  $(call eco_pass,5_3_fillcell.odb,) && \
	  if $(ECO_MISS); then $(call eco_pass,5_route.odb,_second); fi && \
	  $(divider_pass); fi
	$(STAMPS) save core eco

core-final: core-eco
	$(STAMPS) restore core
	$(CORE_FLOW) finish
	$(STAMPS) save core final

core-placed-timing:
	$(OPENROAD) flow/placed_timing.tcl -log build/core/placed_timing.log

core-picture:
	$(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd data=build/core/core_placed.txt \
	  -rd out=build/core/core_placed.png

core-early: core-place
	signoff run signoff/leatherback_core.toml --early $(CORE_RESULTS)/3_place.odb \
	  --out build/signoff-core-early

# The whole sign-off of the core, on its GDS with the front-end fill added.
# Its extracted parasitics then give the chip its timing views of the core,
# one corner a session, and the filled GDS goes to the chip as it was signed.
CORE_SIGNOFF = build/signoff/leatherback_core
SIGNOFF_CORES ?= 12
CORE_VIEWS = build/core/views

core-signoff: core-final
	$(MAKE) --no-print-directory core-fill
	signoff run signoff/leatherback_core.toml -j $(SIGNOFF_CORES) --out $(CORE_SIGNOFF)

# The abstract and the filled GDS need only the routed core, so the chip can
# be laid out while the core's sign-off runs.
core-abstract:
	mkdir -p $(CORE_VIEWS)
	VIEWS_DIR=$(CORE_VIEWS) CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(OPENROAD) -log $(CORE_VIEWS)/lef.log <(echo "read_db $(CORE_RESULTS)/6_final.odb; source flow/core_abstract.tcl")
	cp $(CORE_FILLED) $(CORE_VIEWS)/leatherback_core.gds

core-views: core-abstract
	for corner in slow typ fast; do \
	  spef=$$(ls $(CORE_SIGNOFF)/parasitics/*$$corner*.spef | head -1); \
	  VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_DIR=$(CORE_VIEWS) VIEW_ODB=$(CORE_RESULTS)/6_final.odb \
	    $(OPENROAD) flow/core_views.tcl -log $(CORE_VIEWS)/$$corner.log || exit 1; \
	done

# CHIP
.PHONY: chip-netlist chip-synth chip-floorplan chip-early

# The netlist alone needs no view of the core. The database after it, and
# every later step, wait for the core's abstract.
chip-netlist:
	$(CHIP_FLOW) $(CHIP_RESULTS)/1_2_yosys.v

chip-synth:
	$(CHIP_FLOW) synth

chip-floorplan:
	$(CHIP_FLOW) floorplan

chip-early: chip-netlist
	signoff run signoff/leatherback_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v \
	  --out build/signoff-chip-early

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan

check-floorplan: core-place
	$(OPENROAD) scripts/check_floorplan.tcl -log build/core/check_floorplan.log

# The same targets on the routed core, which also gives its final utilization.
.PHONY: check-floorplan-final

check-floorplan-final:
	CHECK_ODB=$(CORE_RESULTS)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  -log build/core/check_floorplan_final.log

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

# CLOCK SLEW
# Every pin of the routed core's clock network against the SDC's clock-path
# transition limit, with the parasitics that sign-off extracted, in both modes
# at each corner. The database and parasitics can be set on the command line.
SLEW_DIR ?= build/clock-slew
SLEW_ODB ?= $(CORE_RESULTS)/6_final.odb
SLEW_PARASITICS ?= $(CORE_SIGNOFF)/parasitics
SLEW_THREADS ?= 2
SLEW_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow typ fast,clock-slew-$(mode)-$(corner)))

.PHONY: scan-shift reset-x clock-slew $(SLEW_SESSIONS)

scan-shift:
	scripts/scan_shift/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)

reset-x:
	scripts/reset_x/reset_x.sh $(RESET_DESIGN) $(RESET_BUILD)

clock-slew: $(SLEW_SESSIONS)

$(SLEW_SESSIONS): clock-slew-%:
	@mkdir -p $(SLEW_DIR)
	@SLEW_MODE=$(word 1,$(subst -, ,$*)) SLEW_CORNER=$(word 2,$(subst -, ,$*)) SLEW_OUT=$(SLEW_DIR) \
	  SLEW_ODB=$(SLEW_ODB) SLEW_PARASITICS=$(SLEW_PARASITICS) \
	  openroad -no_init -no_splash -threads $(SLEW_THREADS) -exit scripts/clock_slew.tcl \
	  > $(SLEW_DIR)/$(subst -,_,$*).log 2>&1; status=$$?; grep '^SLEW' $(SLEW_DIR)/$(subst -,_,$*).log; exit $$status

# GRANT TO FIRST WORD
# The chip's bench, as sign-off built it, with a monitor bound into each
# egress stream. Every run must pass and hold each unconflicted grant to its
# bound.
FIRST_WORD_BENCH ?= build/signoff/leatherback_chip
FIRST_WORD_DIR ?= build/first-word

.PHONY: first-word

first-word:
	tb/first_word_runs.sh $(FIRST_WORD_BENCH) $(FIRST_WORD_DIR)

# WELLS
# Sign-off's drc takes the kit's SRAMs as black boxes and keeps parts of their
# bit-cell NWell columns without the ties that join them, so the kit's NW.b1
# rule reads those columns as wells of different nets (260 markers inside the
# two table SRAMs of run 017, none on the flow's GDS). This runs the kit's
# nwell and nbulay rules on the core's filled GDS with the SRAMs whole, and
# fails on any marker or a missing report.
WELLS_GDS ?= $(CORE_RESULTS)/leatherback_core_filled.gds
WELLS_TOP ?= leatherback_core
WELLS_DIR ?= build/core-wells
WELLS_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

.PHONY: core-wells

core-wells:
	@mkdir -p $(WELLS_DIR)
	@rm -f $(WELLS_DIR)/wells.lyrdb
	@test -f $(WELLS_GDS) || { echo "WELLS FAIL: no GDS $(WELLS_GDS)"; exit 1; }
	@klayout -b -r $(WELLS_DECK) -rd input=$(abspath $(WELLS_GDS)) -rd report=$(abspath $(WELLS_DIR))/wells.lyrdb \
	  -rd topcell=$(WELLS_TOP) -rd top_cell=$(WELLS_TOP) -rd thr=2 -rd threads=2 -rd run_mode=deep \
	  -rd log=/dev/null -rd no_recommended=false -rd no_feol=true -rd no_beol=true -rd no_offgrid=true \
	  -rd no_angle=true -rd no_pin=true -rd no_forbidden=true -rd 'tables=nwell nbulay' \
	  > $(WELLS_DIR)/wells.log 2>&1 || { echo "WELLS FAIL: the deck stopped, see $(WELLS_DIR)/wells.log"; exit 1; }
	@test -f $(WELLS_DIR)/wells.lyrdb || { echo "WELLS FAIL: no report"; exit 1; }
	@markers=$$(grep -c '<item>' $(WELLS_DIR)/wells.lyrdb); \
	  echo "WELLS $$markers markers in $(WELLS_GDS)"; \
	  test $$markers -eq 0 || { echo "WELLS FAIL: listed in $(WELLS_DIR)/wells.lyrdb"; exit 1; }
	@echo "WELLS PASS"

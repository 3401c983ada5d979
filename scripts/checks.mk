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

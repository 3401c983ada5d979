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

# FILL TIMING
# The core's final database with its metal fill from the filled GDS as one
# extra net, extracted as sign-off extracts the core, and timed in both modes
# at the slow and fast corners with and without the fill. Every slack with
# fill must be positive. The constraints can be set per mode, for a layout
# of an earlier commit. make -j3 runs three sessions at a time.
FILL_DIR ?= build/fill-timing
FILL_ODB ?= $(CORE_RESULTS)/6_final.odb
FILL_GDS ?= $(CORE_RESULTS)/leatherback_core_filled.gds
FILL_SDC_func ?= constraints/core_func.sdc
FILL_SDC_shift ?= constraints/core_shift.sdc
FILL_THREADS ?= 1
FILL_EXTRACTIONS = $(foreach case,bare fill,$(foreach corner,slow fast,fill-extract-$(case)-$(corner)))
FILL_SESSIONS = $(foreach case,bare fill,$(foreach mode,func shift,$(foreach corner,slow fast,fill-timing-$(case)-$(mode)-$(corner))))

# Environment of one session: stage, case, mode and corner.
fill_session = FILL_STAGE=$(1) FILL_CASE=$(2) FILL_MODE=$(3) FILL_CORNER=$(4) \
  FILL_ODB=$(FILL_ODB) FILL_SDC=$(FILL_SDC_$(3)) FILL_OUT=$(FILL_DIR) FILL_SHAPES=$(FILL_DIR)/fill_shapes.txt \
  openroad -no_init -no_splash -threads $(FILL_THREADS) -exit scripts/fill_timing.tcl

.PHONY: fill-timing fill-shapes $(FILL_EXTRACTIONS) $(FILL_SESSIONS)

fill-timing: $(FILL_SESSIONS)
	@FILL_STAGE=summary FILL_OUT=$(FILL_DIR) tclsh scripts/fill_timing.tcl

fill-shapes:
	@mkdir -p $(FILL_DIR)
	@test -r $(FILL_GDS) || { echo "FILL FAIL: missing file '$(FILL_GDS)'"; exit 1; }
	@klayout -zz -r scripts/fill_shapes.py -rd input=$(FILL_GDS) -rd output=$(FILL_DIR)/fill_shapes.txt \
	  > $(FILL_DIR)/fill_shapes.log 2>&1; status=$$?; grep '^FILL' $(FILL_DIR)/fill_shapes.log; exit $$status

fill-extract-fill-slow: fill-shapes fill-extract-bare-slow
fill-extract-fill-fast: fill-shapes fill-extract-bare-fast

$(FILL_EXTRACTIONS): fill-extract-%:
	@mkdir -p $(FILL_DIR)
	@$(call fill_session,extract,$(word 1,$(subst -, ,$*)),func,$(word 2,$(subst -, ,$*))) \
	  > $(FILL_DIR)/extract_$(subst -,_,$*).log 2>&1; status=$$?; grep '^FILL' $(FILL_DIR)/extract_$(subst -,_,$*).log; exit $$status

$(foreach case,bare fill,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval fill-timing-$(case)-$(mode)-$(corner): fill-extract-$(case)-$(corner)))))

$(FILL_SESSIONS): fill-timing-%:
	@$(call fill_session,time,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))) \
	  > $(FILL_DIR)/$(subst -,_,$*).log 2>&1; status=$$?; grep '^FILL' $(FILL_DIR)/$(subst -,_,$*).log; exit $$status

# ANTENNA ON THE GDS
# The kit's antenna rules on the core's filled GDS, which holds the SRAMs'
# own wiring and gates, with a driver or diode counted only from the metal
# layer that joins it (scripts/antenna_gds). sign-off's antenna check reads
# the routed database, where a macro is its LEF abstract. The run takes
# over half an hour.
ANTENNA_GDS ?= $(CORE_RESULTS)/leatherback_core_filled.gds
ANTENNA_DIR ?= build/antenna-gds
ANTENNA_THREADS ?= 4

.PHONY: antenna-gds

antenna-gds:
	scripts/antenna_gds/antenna_gds.sh $(ANTENNA_GDS) leatherback_core $(ANTENNA_DIR) $(ANTENNA_THREADS)

# Flat timing, board timing sheet and pad list. Included by the top Makefile
# and run from the project's root.

# FLAT TIMING
# Both final netlists, with the parasitics that sign-off extracted for each
# level. The core's is the one that sign-off wrote, since the flow's own left
# 110 drivers partly annotated, and the chip's is the flow's, since sign-off's
# names the bond pads, which have no timing view. The tables name their run
# by FLAT_RUN, the commit unless set. FLAT_DRAFT=1 times netlists
# without parasitics and with ideal clocks.
FLAT_DIR ?= build/flat-timing
FLAT_RUN ?= $(shell git rev-parse --short HEAD)
FLAT_DRAFT ?= 0
FLAT_THREADS ?= 2
FLAT_CHIP_NETLIST ?= build/chip/results/ihp-sg13g2/leatherback_chip/base/6_final.v
FLAT_CORE_NETLIST ?= $(FLAT_SIGNOFF)/leatherback_core/layout/final.v
FLAT_SIGNOFF ?= build/signoff
FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_fast = fast_1p32V_m40C

# Environment of one session: mode, corner, reference and folder.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REFERENCE=$(3) FLAT_OUT=$(4) \
  FLAT_RUN=$(FLAT_RUN) FLAT_DRAFT=$(FLAT_DRAFT) \
  CHIP_NETLIST=$(FLAT_CHIP_NETLIST) CORE_NETLIST=$(FLAT_CORE_NETLIST) \
  CHIP_SPEF=$(FLAT_SIGNOFF)/leatherback_chip/parasitics/$(FLAT_CORNER_$(2)).spef \
  CORE_SPEF=$(FLAT_SIGNOFF)/leatherback_core/parasitics/$(FLAT_CORNER_$(2)).spef \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

FLAT_SESSIONS = flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast

.PHONY: flat-timing $(FLAT_SESSIONS)

flat-timing: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),mean,$(FLAT_DIR)) \
	  > $(FLAT_DIR)/$(subst -,_,$*).log 2>&1; status=$$?; grep '^FLAT' $(FLAT_DIR)/$(subst -,_,$*).log; exit $$status

# BOARD TIMING SHEET
# The same sessions in mode func, with the budgets counted from the clock pins.
SHEET_DIR ?= build/board-sheet

.PHONY: board-sheet board-sheet-slow board-sheet-fast

board-sheet: board-sheet-slow board-sheet-fast
	tclsh scripts/board_sheet.tcl doc/board_timing.rst $(SHEET_DIR)/func_slow.tsv $(SHEET_DIR)/func_fast.tsv

board-sheet-slow board-sheet-fast: board-sheet-%:
	@mkdir -p $(SHEET_DIR)
	@$(call flat_session,func,$*,pin,$(SHEET_DIR)) \
	  > $(SHEET_DIR)/func_$*.log 2>&1; status=$$?; grep '^FLAT' $(SHEET_DIR)/func_$*.log; exit $$status

# PAD LIST
# The chip's final or floorplan database, or the RTL while neither exists.
PAD_DB ?= $(firstword $(wildcard build/chip/results/ihp-sg13g2/leatherback_chip/base/6_final.odb \
                                 build/chip/results/ihp-sg13g2/leatherback_chip/base/2_floorplan.odb))

.PHONY: pad-list

pad-list:
	PAD_DB=$(PAD_DB) PAD_OUTPUT=doc/pads.rst openroad -no_init -no_splash -threads 2 -exit scripts/pad_list.tcl

# VIEWS AGAINST FLAT TIMING
# Worst slack of each interface in the chip's sign-off on the core's views
# and in flat timing, for the integration notes.
.PHONY: views-table

views-table:
	tclsh scripts/views_table.tcl doc/views_flat.rst build/signoff/leatherback_chip $(FLAT_DIR)

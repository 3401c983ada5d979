# CHIP LAYOUT
# These follow chip-floorplan of flow/flow.mk and use its CHIP_FLOW and
# CHIP_RESULTS. The core's views come from CORE_VIEWS and its layout from
# CORE_GDS (see flow/chip.mk).
.PHONY: chip-draft-views chip-place chip-route chip-final chip-seal chip-tm2 chip-picture

CHIP_OBJECTS = build/chip/objects/ihp-sg13g2/leatherback_chip/base
CHIP_GDS = $(CHIP_RESULTS)/leatherback_chip.gds
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CORE_PLACED = build/core/results/ihp-sg13g2/leatherback_core/base/3_place.odb
DRAFT_VIEWS ?= build/chip/draft_views
CORE_VIEWS ?= build/core/views
CORE_GDS ?= $(CORE_VIEWS)/leatherback_core.gds
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Draft abstract and timing views of the placed core, for laying out the chip
# before the core's own views exist. Use them with CORE_VIEWS=$(DRAFT_VIEWS).
chip-draft-views:
	CORNER=slow VIEWS_DIR=$(DRAFT_VIEWS) CORE_DB=$(CORE_PLACED) CORE_SDC=$(CORE_PLACED:.odb=.sdc) \
	  CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  $(OPENROAD) flow/chip_draft_views.tcl -log $(DRAFT_VIEWS)/slow.log
	CORNER=fast VIEWS_DIR=$(DRAFT_VIEWS) CORE_DB=$(CORE_PLACED) CORE_SDC=$(CORE_PLACED:.odb=.sdc) \
	  LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" \
	  $(OPENROAD) flow/chip_draft_views.tcl -log $(DRAFT_VIEWS)/fast.log
	CORNER=typ VIEWS_DIR=$(DRAFT_VIEWS) CORE_DB=$(CORE_PLACED) CORE_SDC=$(CORE_PLACED:.odb=.sdc) \
	  LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	        $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
	  $(OPENROAD) flow/chip_draft_views.tcl -log $(DRAFT_VIEWS)/typ.log

# The chip has no rows and no standard cells, so placement and the clock tree
# have nothing to do. The floorplan's database goes on to routing as it is.
chip-place: chip-floorplan
	cp $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_RESULTS)/3_place.odb
	cp $(CHIP_RESULTS)/2_floorplan.sdc $(CHIP_RESULTS)/3_place.sdc
	cp $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_RESULTS)/4_cts.odb
	cp $(CHIP_RESULTS)/2_floorplan.sdc $(CHIP_RESULTS)/4_cts.sdc

chip-route: chip-place
	$(CHIP_FLOW) do-route

# The platform sets GDS_ALLOW_EMPTY itself, so only the command line can
# widen it. The draft views have no GDS and leave the core an empty cell.
chip-final: chip-route
	$(CHIP_FLOW) do-finish do-gds \
	  $(if $(wildcard $(CORE_GDS)),,GDS_ALLOW_EMPTY=leatherback_core)

# SEAL RING AND FILL
# The kit's sealring.py adds the seal ring to the top cell of the flow's GDS.
# It hands its width to the seal ring's Y axis, so the die's height goes in
# as the width. Fill follows in chip-fill (flow/fill.mk).
chip-seal: chip-final
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=2410 -rd height=2987.2 \
	  -rd input=$(CHIP_RESULTS)/6_final.gds -rd output=$(CHIP_OBJECTS)/6_sealed.gds
	$(MAKE) --no-print-directory chip-fill

chip-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHIP_GDS)

chip-picture:
	klayout -zz -r flow/chip_picture.py -rd gds=$(CHIP_GDS) -rd out=build/chip/chip.png

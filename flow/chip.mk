export PLATFORM = ihp-sg13g2
export DESIGN_NAME = leatherback_chip
export DESIGN_NICKNAME = leatherback_chip

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_DIR = flow

# The core's abstract, timing views and GDS. Before the core's flow has
# written them, point this at the draft views (make chip-draft-views).
CORE_VIEWS ?= build/core/views
CORE_GDS ?= $(CORE_VIEWS)/leatherback_core.gds

# SYNTHESIS
# The core is a hardened block here: its RTL gives only the ports, though it
# must elaborate, SRAMs included.
export VERILOG_FILES = rtl/lb_pkg.sv $(filter-out rtl/lb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = leatherback_core
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/chip_synth.tcl
export SDC_FILE = constraints/chip_func.sdc
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# LIBRARIES
# The pads come from the kit. The platform's older copy of the same LEF is
# kept out, since both define the same masters.
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                         $(CORE_VIEWS)/leatherback_core.lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
                        $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
                        $(wildcard $(CORE_GDS))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                        $(CORE_VIEWS)/leatherback_core_slow.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(CORE_VIEWS)/leatherback_core_fast.lib
# Synthesis keeps the core a black box and reads none of its views. Every
# OpenROAD step reads both corners.
export LIB_FILES = $(filter-out %/leatherback_core_slow.lib,$(SLOW_LIB_FILES))

# FLOORPLAN
# The core area is the core block's outline, widened to the nearest site and
# row. Every row then lies under the block and is cut, so the chip holds no
# standard cells.
export DIE_AREA = 0 0 2987.2 2410
export CORE_AREA = 349.92 347.76 2637.6 2063.88
export FOOTPRINT_TCL = $(FLOW_DIR)/padring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/chip_macros.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/chip_pdn.tcl

# ROUTING
# With no rows there is nothing to buffer, resize or protect with a diode, so
# global routing skips its repairs and antennas are only checked.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS =

# RUN
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

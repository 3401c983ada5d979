export PLATFORM = ihp-sg13g2
export DESIGN_NAME = leatherback_core
export DESIGN_NICKNAME = leatherback_core

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_DIR = flow

# SYNTHESIS
# The package goes first. The chip top and its pad wrappers stay out of the core.
CORE_RTL ?= rtl/lb_pkg.sv $(filter-out rtl/lb_pkg.sv rtl/leatherback_chip.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(CORE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/core_func.sdc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
# Synthesis and the single-corner steps map at the slow corner.
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export DIE_AREA = 0 0 2287.2 1710
export CORE_AREA = 10.08 11.34 2277.12 1697.22
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/core_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/core_pdn.tcl

# PLACEMENT
# Every stage from placement on estimates wires with the figures that were
# fitted to sign-off's extraction, in place of the kit's.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export PLACE_DENSITY = 0.60
# The placer's timing mode aborts in the timer's required-time search after
# its virtual repair (an assertion in RequiredCmp::requiredsSave, run fpA of
# record 016 and trial 027p), set off by the forwarded clocks generated on
# buffered output ports. Placement is driven by wire length and routability
# only, and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# A cloned clock gate splits clk_half, and only the original carries the
# generated clock.
export SKIP_GATE_CLONING = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_park.tcl
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LEATHERBACK_SHIFT_SDC = constraints/core_shift.sdc
export LEATHERBACK_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# Setup reads about 0.6 ns worse at global routing than after the tree, so
# the tree's repair keeps some margin.
export SETUP_SLACK_MARGIN = 0.2
# From the tree on, setup repair inserts no buffer of its own (BufferMove),
# because its rebuffer chains made paths slower than they were (run 019).
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,split

# ROUTING
# The global router keeps the reserves of flow/route_layers.tcl and the clock
# tree's non-default rules, and repairs timing and antennas after it routes.
# Detailed routing runs to its own end.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_margins.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_chains.tcl
# Antennas are repaired in flow/grt_chains.tcl, once the clk_half divider
# tree's flags are cleared. The stock step meets the tree's nets still
# dont_touch and stops (ODB-0373, run 028a).
export SKIP_ANTENNA_REPAIR = 1
# The ECO's detailed route stops when it is clean, as the flow's own does.
export ECO_ROUTE_ITERATIONS = 64
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# RUN
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

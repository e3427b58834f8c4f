export DESIGN_NAME     = rse_forest
export DESIGN_NICKNAME = rse_forest
export PLATFORM        = asap7

export FOREST_FLOW = flow/rse_forest
export COMMON_FLOW = flow/common

# design
# FOREST_RTL comes from the project Makefile
export VERILOG_FILES = $(FOREST_RTL) $(FOREST_EXTRA_RTL)
export SDC_FILE      = constraints/rse_forest.flow.sdc

# the flow SDC sources the functional one, which holds the period
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*-period +([0-9.]+).*/\1/p' constraints/rse_forest.func.sdc)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# corners
# Synthesis maps at the slow corner. Later stages load both, so that setup is
# repaired at SS and hold at SS and FF.
export CORNER        = WC
export CORNERS       = WC BC
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT ?= LVT RVT SLVT

# synthesis
# Lanes stay separate modules, so that equal registers of two lanes are not
# merged into one flop that reaches across the block.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_AREA               ?= 0

# floorplan
export FOREST_UTILIZATION   = 53
export FOREST_ASPECT        = 1.5
export FOREST_CORE_MARGIN   = 2.16
export FOREST_NODE_CHANNEL  = 7
export FOREST_LEAF_CHANNEL  = 13
export FOREST_GROUP_GAP     = 2.0
# Stacked leaf SRAMs stand one M4 track apart. Abutted, the first read pin
# of the upper one lies 48 nm from the lower one's M4 obstruction, where the
# wide-metal rule asks for 72 nm.
export FOREST_STACK_GAP     = 0.048
export FOREST_PIN_SPAN      = 48
export FOREST_PIN_LAYER     = M4
export FOREST_M6_BAND       = 4
export FOREST_M6_PERIOD     = 12
export SCAN_CHAINS          = 4
export SCAN_SYNC_PATTERN    = *meta*

export PRE_FLOORPLAN_TCL  = $(FOREST_FLOW)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FOREST_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export PDN_TCL            = $(FOREST_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(FOREST_FLOW)/blockages.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5

# place
export PLACE_DENSITY               = 0.62
export POST_GLOBAL_PLACE_TCL       = $(FOREST_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL       = $(FOREST_FLOW)/detail_place.tcl
export SKIP_REPORT_METRICS         = 1

# clock tree
# The SRAM clock pins leave the net for the tree builder and are hung on the
# lane's register tree FOREST_SRAM_LEAD ps ahead of its registers afterwards.
export PRE_CTS_TCL            = $(FOREST_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(FOREST_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FOREST_FLOW_SDC       := $(SDC_FILE)
export FOREST_SRAM_LEAD       = 50
# The lead may count from the SRAM's capture registers, which can stand well
# ahead of the lane's mean, and the tap lands on the nearest tree level. The
# own clock report holds each lead over the lane's mean within 30 to 75 ps;
# routing added 5.4 ps to the tree stage's 75.2 ps lead of lane 6's node
# SRAM, which then failed it at 80.6 ps. The tree stage therefore keeps each
# lead over the lane's mean at most FOREST_SRAM_LEAD_MAX, 10 ps inside.
export FOREST_SRAM_LEAD_MAX   = 65

# The hold margin covers the few ps by which the top's flat timing reads
# hold inside the block worse than the block alone. Floorplan repair reads
# the same margins, so they are set only for the steps from the clock tree on.
ifneq ($(filter do-4% do-5% do-6%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
endif

# Repair after global route keeps 20% off the slew limit, which a lane net
# overshot by 6% once extracted.
ifneq ($(filter do-5%,$(MAKECMDGOALS)),)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10
endif

# global route
# Detailed routing starts only with no overflow and slack above these floors.
export POST_GLOBAL_ROUTE_TCL  = $(FOREST_FLOW)/grt_review.tcl
export FOREST_GRT_SETUP_FLOOR = -20
export FOREST_GRT_HOLD_FLOOR  = -5

# finish
export POST_FINAL_REPORT_TCL = $(FOREST_FLOW)/final_review.tcl

# abstract
export FOREST_VIEW_SDC = constraints/rse_forest.abstract.sdc
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

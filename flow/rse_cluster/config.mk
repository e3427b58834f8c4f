export DESIGN_NAME     = rse_cluster
export DESIGN_NICKNAME = rse_cluster
export PLATFORM        = asap7

export CLUSTER_FLOW = flow/rse_cluster
export COMMON_FLOW  = flow/common

# design
# CLUSTER_RTL comes from rules.mk.
export VERILOG_FILES = $(CLUSTER_RTL)
export SDC_FILE      = $(CLUSTER_FLOW)/flow.sdc
export CLUSTER_SDC   = constraints/rse_cluster.func.sdc

# partition and SRAM views
# FOREST_VIEWS comes from rules.mk.
FOREST_LEF      ?= $(FOREST_VIEWS)/rse_forest.lef
FOREST_LIB_SLOW ?= $(FOREST_VIEWS)/rse_forest_WC.lib
FOREST_LIB_FAST ?= $(FOREST_VIEWS)/rse_forest_BC.lib
export FOREST_LEF FOREST_LIB_SLOW FOREST_LIB_FAST

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(FOREST_LEF)
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(FOREST_LIB_SLOW)

# corners
# Synthesis maps at SS. Later stages load SS and FF, so that setup is repaired
# at SS and hold at both.
export CORNER        = WC
export CORNERS       = WC BC
export WC_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(FOREST_LIB_SLOW)
export BC_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(FOREST_LIB_FAST)
export ASAP7_USE_VT ?= LVT RVT SLVT

# synthesis
# Units stay separate modules, so that the four feature-bus register stages,
# which hold equal data, are not merged into one flop in the spine.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_AREA               ?= 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.9

# floorplan
# Spine, channel, band and edge widths, the gap between the queue SRAMs and
# the east partitions and that between the two queue SRAMs are in um. CLUSTER_TAG_Y is the tag table's height
# above the core's south edge, and CLUSTER_CHANNEL_REACH how far from the
# spine the channel between the rows takes cells. The bands run across the
# whole die north and south of the partition rows. With a 52 um spine and no
# bands, the spine was routed at 58% cell utilization on average and up to
# 75% at its north end, and the first detailed-route pass left 40,540
# violations there.
export CLUSTER_SPINE         = 60
export CLUSTER_CHANNEL       = 12
export CLUSTER_NORTH_BAND    = 17.28
export CLUSTER_SOUTH_BAND    = 8.64
export CLUSTER_EDGE          = 4
export CLUSTER_SRAM_GAP      = 4.32
export CLUSTER_QUEUE_GAP     = 2.16
export CLUSTER_TAG_Y         = 14
export CLUSTER_CHANNEL_REACH = 20

export PRE_FLOORPLAN_TCL   = $(CLUSTER_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_replace.tcl
export FOOTPRINT_TCL       = $(CLUSTER_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export POST_TAPCELL_TCL    = $(CLUSTER_FLOW)/channel.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(CLUSTER_FLOW)/pdn_finish.tcl
# The core grid's M5 and M6 straps stop this far (um) from each partition,
# as the cells do.
export CLUSTER_GRID_HALO   = 2
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
# The clock tree's nets above the leaves are routed on M5 to M7 (the
# floorplan stage stores the range).
export MIN_CLK_ROUTING_LAYER = M5

# place
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/global_place_finish.tcl
export CLUSTER_PARTITION_DRIVE = 4
export CLUSTER_OUTPUT_REACH    = 20
export CLUSTER_OUTPUT_BUFFER   = BUFx4_ASAP7_75t_R
export CLUSTER_SYNC_PATTERN  = *meta*
export CLUSTER_PORT_BUFFER   = BUFx2_ASAP7_75t_R
export SKIP_REPORT_METRICS   = 1
# Sign-off found up to 15% more slew than the flow left on a few nets of
# u_apb_regs and u_feature_bus (cluster-route-2).
export SLEW_MARGIN           = 15

# clock tree
# The partitions' and SRAMs' clock pins leave the net for the tree builder.
# After it, the leaves are trimmed to the late end of the registers, each
# partition is hung on the register tree so that the insertion delay of its
# abstract meets the top registers around its ports, and each SRAM is hung on
# the register tree CLUSTER_SRAM_LEAD ps ahead of the registers around it.
export PRE_CTS_TCL            = $(CLUSTER_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(CLUSTER_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLUSTER_FLOW_SDC      := $(SDC_FILE)
export CLUSTER_SRAM_LEAD      = 50
# A clock gate drives at most this many registers, 0 for no limit. Split to
# 32 the tree came out 52 ps shorter at global route, and the south
# partitions, whose own insertion is 292 ps, could no longer be clocked early
# enough (91 ps late, cluster-route-4).
export CLUSTER_GATE_SINKS    ?= 0
# BUFx24, the stock choice, took the room that the spine's hold buffers need.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# The tree builder places its own buffers along the tree's wires at this
# distance (um) and balances the tree with them. Repeaters added afterwards
# on a balanced tree left a tap late with no delay buffer to take out
# (cluster-cts-8). At 50 um the leaf trim worked from a placement estimate
# that global route moved by up to 50 ps on long leaf wires (setup -49.2 ps,
# cluster-cts-10), and at 35 um setup came to -20.4 ps (cluster-cts-11).
export CTS_BUF_DISTANCE       = 35
export CLUSTER_BRANCH_CELL    = BUFx12f_ASAP7_75t_L
export CLUSTER_DELAY_CELL     = BUFx4_ASAP7_75t_L
export CLUSTER_TAP_REACH      = 40
# The tree's nets above the leaves run on the clock routing layers with a
# repeater at least every CLUSTER_CLOCK_MAX_WIRE um, and the tree stage
# estimates them on those layers (plan, Top clock tree wires).
export CLUSTER_CLOCK_MAX_WIRE = 35
export CLUSTER_FOREST_TAP_REACH = 120
# A leaf net is delayed toward its setup misses only while every path that
# its registers launch keeps this much slack (ps).
export CLUSTER_SKEW_MARGIN    = 40
# the chains are put in clock order after the tree
export SCAN_SYNC_PATTERN      = $(CLUSTER_SYNC_PATTERN)

ifneq ($(filter do-4% do-6%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10
endif

# Global-route repair works to the gap that was measured between the flow's
# slack after it and sign-off's on the routed top before the ECO stage:
# +1.4 against -35.1 ps (cluster-route-2), and +1.0 against -35.2 ps on the
# repeated tree (cluster-route-9).
export CLUSTER_GRT_SETUP_MARGIN = 35
export CLUSTER_GRT_HOLD_MARGIN  = 10
ifneq ($(filter do-5%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = $(CLUSTER_GRT_SETUP_MARGIN)
export HOLD_SLACK_MARGIN  = $(CLUSTER_GRT_HOLD_MARGIN)
endif

# global route
export CLUSTER_GRT_SETUP_FLOOR = -25
export CLUSTER_GRT_HOLD_FLOOR  = -5

# finish
export PRE_FINAL_REPORT_TCL  = $(CLUSTER_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_review.tcl

# abstract for the chip
export CLUSTER_VIEW_SDC = constraints/rse_cluster.abstract.sdc
FOREST_LIB_TYPICAL ?= $(FOREST_VIEWS)/rse_forest_TC.lib
export TC_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(FOREST_LIB_TYPICAL)

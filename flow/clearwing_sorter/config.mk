CW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CW_TOP_DIR := $(CW_ROOT)/flow/clearwing_sorter
CW_COMMON_DIR := $(CW_ROOT)/flow/common

export DESIGN_NAME = clearwing_sorter
export DESIGN_NICKNAME = clearwing_sorter
export PLATFORM = ihp-sg13g2

# DESIGN
# shank_sorter stays a black box, defined by the partition's Liberty view and
# placed as its abstract. Its RTL is read for the ports alone.
TOP_RTL ?= $(sort $(wildcard $(CW_ROOT)/rtl/top/*.v)) \
           $(sort $(wildcard $(CW_ROOT)/rtl/common/*.v)) \
           $(sort $(wildcard $(CW_ROOT)/rtl/shank/*.v))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = shank_sorter

CW_TOP_SDC ?= $(CW_ROOT)/constraints/clearwing_sorter.sdc
ifeq ($(wildcard $(CW_TOP_SDC)),)
  $(error clearwing_sorter: constraints $(CW_TOP_SDC) not found)
endif
export SDC_FILE = $(CW_TOP_SDC)
# The clock hook reads the SDC again after the tree is built, when SDC_FILE is unset
export CW_SDC_FILE = $(CW_TOP_SDC)

# PARTITION VIEWS
# CW_SHANK_VIEWS names a folder with shank_sorter.lef and one Liberty view a
# corner. The default holds the provisional views that top.mk writes from the
# partition's own database. The partition's handed-over abstract lands in its
# results folder under the same names.
CW_SHANK_VIEWS ?= $(CW_ROOT)/build/flow/clearwing_sorter/abstract
SHANK_VARIANT ?= base
CW_SHANK_GDS ?= $(CW_ROOT)/build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)/6_final.gds
export ADDITIONAL_LEFS = $(CW_SHANK_VIEWS)/shank_sorter.lef
export ADDITIONAL_SLOW_LIBS = $(CW_SHANK_VIEWS)/shank_sorter_slow.lib
export ADDITIONAL_FAST_LIBS = $(CW_SHANK_VIEWS)/shank_sorter_fast.lib
export ADDITIONAL_TYP_LIBS = $(CW_SHANK_VIEWS)/shank_sorter_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(CW_SHANK_GDS)

# CORNERS
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Four partitions of 1627.68 x 1530.90 um in one row with 39.84 um channels,
# a south strip of 9 rows (34.02 um) and a north strip of 29 rows (109.62 um).
# The margins are 20.16 um at the sides and 5 rows (18.90 um) at the south
# and north, since the core must start on a row. Margins and channels are
# whole track pitches, so the partitions' tracks continue ours.
export CW_SHANK_WIDTH = 1627.68
export CW_SHANK_HEIGHT = 1530.90
export CW_CHANNEL = 39.84
export CW_SOUTH_STRIP = 34.02
export DIE_AREA = 0 0 6670.56 1712.34
export CORE_AREA = 20.16 18.90 6650.40 1693.44
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(CW_COMMON_DIR)/set_rc.tcl
export FASTROUTE_TCL = $(CW_COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(CW_TOP_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(CW_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CW_TOP_DIR)/macro_place.tcl
export TAPCELL_TCL = $(CW_TOP_DIR)/tapcell.tcl
export PDN_TCL = $(CW_TOP_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Partition outputs drove long top wires at up to 1.27 ns in sign-off (t6)
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Timing-driven placement stopped in its rebuffering of scan_en (RSZ-2008,
# wire step options empty), so the top is placed for wire length and the
# resizing step repairs it.
export GPL_TIMING_DRIVEN = 0

# The partitions' abstracts block every routing layer, and the placer's own
# congestion estimate reads their whole area as overflowed. Global routing
# gives the estimate instead (congestion-top).
export GPL_ROUTABILITY_DRIVEN = 0

export PRE_GLOBAL_PLACE_TCL = $(CW_TOP_DIR)/release_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CW_COMMON_DIR)/scan_stitch.tcl
export CW_SCAN_CHAINS = 16:clk_core 17:clk_reg

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The trunk runs 3.3 mm from the north-centre port to the outer partitions,
# so its buffers stand 300 um apart, as in the partition. Each partition
# takes a leaf of its own: clustered, one buffer drove all four clock pins
# over 5 mm of wire (2.47 ns of slew at u_shank0, 1.3 ns of wire delay).
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -macro_clustering_size 1 \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# Partition outputs drove long top wires to 1.27 ns in t6c: each output
# with a load over 60 um away gets a buffer beside its pin before the tree.
export PRE_CTS_TCL = $(CW_COMMON_DIR)/pre_cts.tcl
export CW_PRE_CTS_SCRIPTS = macro_output_buffers.tcl
export CW_OUTPUT_BUFFER_MASTERS = shank_sorter
export CW_OUTPUT_BUFFER_UM = 60
export CW_OUTPUT_BUFFER_GAP_UM = 2
export CW_OUTPUT_BUFFER_CELL = sg13g2_buf_4
export POST_CTS_TCL = $(CW_COMMON_DIR)/clock_repair.tcl
export CW_CLOCK_PORTS = clk_core clk_smp clk_reg
export CW_PORT_BUFFERS = clk_core clk_smp clk_reg \
                         scan_in[16] scan_in[17] scan_out[16] scan_out[17]
# Aging binds both setup and hold, so every repair after the tree takes it
export CW_REPAIR_MODE = aging
# The partitions carry the tree on, so a net into one is non-leaf
export CW_CLOCK_THROUGH = shank_sorter
# The partitions' clk_core pins are balanced to the top's registers with the
# slow view's clock tree paths
export CW_BALANCE_VIEW = $(CW_SHANK_VIEWS)/shank_sorter_slow.lib
# Every repair after the tree holds the event outputs against the flat
# reference of clk_core (flow/common/flat_reference.tcl)
export CW_FLAT_REFERENCE_CLOCK = clk_core
export CW_FLAT_REFERENCE_PORTS = evt_valid evt_data*
# Partition clock pins and tree loads over 400 um away get buffers of their own
export CW_CLOCK_FAR_UM = 400
export HOLD_SLACK_MARGIN = 0.05
# The flow's last repair read +0.021 ns in aging on the merge path to shank
# 0's queue, where sign-off, with the slow corner's larger wire capacitance,
# read -0.278 ns (t6). Setup repair keeps that 0.3 ns in hand.
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CW_TOP_DIR)/global_route.tcl
# Non-leaf clock nets routed alone on Metal4 and Metal5 first, and held
# while the other nets are routed
export PRE_DETAIL_ROUTE_TCL = $(CW_COMMON_DIR)/clock_route.tcl
# The router narrows the wire into each partition's clk_core pin for 1.78 um
# past the partition's edge; the clock pass draws those entries at the
# rule's width where the wide wire keeps the rule's spacing from the
# partition's outline (flow/common/wide_entries.tcl)
export CW_CLOCK_WIDE_ENTRIES = 1
export POST_DETAIL_ROUTE_TCL = $(CW_COMMON_DIR)/route_eco.tcl
export CW_ECO_HOLD_MARGIN = 0.05
# The detailed-route stage keeps only its own variables, CW_ ones among them
export CW_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# As in the partition: each corner's capacitance, and further rounds while
# the extracted design still misses a margin
export CW_ECO_CAP_SCALE = 1.12
export CW_ECO_FAST_CAP_SCALE = 0.88
export CW_ECO_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

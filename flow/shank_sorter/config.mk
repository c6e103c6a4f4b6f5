CW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CW_SHANK_DIR := $(CW_ROOT)/flow/shank_sorter
CW_COMMON_DIR := $(CW_ROOT)/flow/common
CW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = shank_sorter
export DESIGN_NICKNAME = shank_sorter
export PLATFORM = ihp-sg13g2

# DESIGN
SHANK_RTL ?= $(sort $(wildcard $(CW_ROOT)/rtl/shank/*.v)) \
             $(sort $(wildcard $(CW_ROOT)/rtl/common/*.v))
export VERILOG_FILES = $(SHANK_RTL)

CW_SHANK_SDC ?= $(CW_ROOT)/constraints/shank_sorter.sdc
ifeq ($(wildcard $(CW_SHANK_SDC)),)
  $(error shank_sorter: constraints $(CW_SHANK_SDC) not found)
endif
export SDC_FILE = $(CW_SHANK_SDC)
# The clock hook reads the SDC again after the tree is built, when SDC_FILE is unset
export CW_SDC_FILE = $(CW_SHANK_SDC)

# MEMORIES
CW_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(CW_SRAMS),$(CW_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CW_SRAMS),$(CW_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CW_SRAMS),$(CW_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(CW_SRAMS),$(CW_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(CW_SRAMS),$(CW_SRAM_DIR)/gds/$(m).gds)

# CORNERS
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Flat, so that the scan and clock hooks edit one netlist. Registers marked
# (* keep *) in the RTL, the weight copies among them, stay apart.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Sized by outline.tcl: 31,799 logic cells after the timing fixes, with scan,
# and five SRAMs at 52% of the core. The outline is fixed at RTL freeze.
export DIE_AREA = 0 0 1627.68 1530.90
export CORE_AREA = 10.08 11.34 1617.60 1519.56
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export LAYER_PARASITICS_FILE = $(CW_COMMON_DIR)/set_rc.tcl
export FASTROUTE_TCL = $(CW_COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(CW_COMMON_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(CW_SHANK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CW_SHANK_DIR)/macro_place.tcl
export CW_MACRO_HALO = 10
export PDN_TCL = $(CW_SHANK_DIR)/pdn.tcl

# PLACEMENT
# The S2 logic raised the cells to 58% of the core with the SRAMs. The
# placer filled the channels between the SRAMs (score channel mouth
# overflowed at 0.60), and at 0.50 it spread logic deep into them, whose
# nets then crossed the SRAMs, where no vertical track is free (1,358
# overflowed edges). The channels now take at most 30% of their area
# (channels.tcl), so the column holds the rest at 0.60.
export PLACE_DENSITY = 0.60
export CW_CHANNEL_DENSITY = 30
export PRE_GLOBAL_PLACE_TCL = $(CW_SHANK_DIR)/channels.tcl
export POST_GLOBAL_PLACE_TCL = $(CW_SHANK_DIR)/global_place_done.tcl
export CW_SCAN_CHAINS = 0:clk_core 1:clk_core 2:clk_core 3:clk_smp

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. The builder's own root rule
# is left off, since the hook assigns CW_CLOCK_2W2S to every non-leaf net.
# Trunk buffers 300 um apart: at 100 um the slow-corner insertion was
# 3.3 ns, at 300 um 2.8 ns, with SRAM clock pins at 0.22 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
# The trial tree put up to five SRAMs and clock gates on one leaf buffer
# (0.40 pF, 0.44 ns at A_CLK, 0.41 ns of SRAM hold time at the fast corner).
# A macro cluster of 100 um gives each SRAM a leaf of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -macro_clustering_size 4 \
                  -macro_clustering_max_diameter 100 \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -apply_ndr none
# Before the tree: SRAM outputs with a load over 60 um away get a buffer
# beside the pin (macro_output_buffers.tcl); the SRAMs come off the clock
# net for the builder and are hung on the register tree after it
# (sram_clock.tcl, clock_repair.tcl).
export PRE_CTS_TCL = $(CW_COMMON_DIR)/pre_cts.tcl
export CW_PRE_CTS_SCRIPTS = macro_output_buffers.tcl sram_clock.tcl
export CW_OUTPUT_BUFFER_MASTERS = RM_IHPSG13_*
export CW_OUTPUT_BUFFER_UM = 60
export CW_OUTPUT_BUFFER_GAP_UM = 2
export CW_OUTPUT_BUFFER_CELL = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CW_COMMON_DIR)/clock_repair.tcl
# Every clock gate's branch, and the inverter in front of a latch word's
# gate, starts at the clk_core port buffer (clock_repair.tcl)
export CW_GATE_BRANCH_PORT = clk_core
export CW_REGISTER_TREE_NET = clk_core_regs
# Registers hung one stage short and gates without a delay buffer arrive
# up to 0.15 ns early (skew 0.43 ns in r3 against the 0.35 ns share): the
# branch balance (clock_balance.tcl) delays them, a gate by up to one
# buffer a round
export CW_BALANCE_ROUNDS = 10
# Clock wires as the balance reads them, in kohm and pF per um: Metal4 at
# the double width of CW_CLOCK_2W2S, half the platform's Metal4 resistance
# (6.314E-04) at its capacitance
export CW_BALANCE_CLOCK_RC = 3.157E-04 1.665E-04
export CW_CLOCK_PORTS = clk_core clk_smp
export CW_PORT_BUFFERS = clk_core clk_smp scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3]
# Aging binds both setup and hold, so every repair after the tree takes it
export CW_REPAIR_MODE = aging
export HOLD_SLACK_MARGIN = 0.05
# after global route only (global_route.tcl)
export CW_GRT_HOLD_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Routed slew read up to 1.53 ns on nets repaired to 1.0 ns on estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CW_COMMON_DIR)/global_route.tcl
# Non-leaf clock nets routed alone on Metal4 and Metal5 first, and held
# while the other nets are routed
export PRE_DETAIL_ROUTE_TCL = $(CW_COMMON_DIR)/clock_route.tcl
export POST_DETAIL_ROUTE_TCL = $(CW_COMMON_DIR)/route_eco.tcl
export CW_ECO_HOLD_MARGIN = 0.02
# The detailed-route stage keeps only its own variables, CW_ ones among them
export CW_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
# The post-route repair reads the slow corner's max-RC and the fast corner's
# min-RC capacitance, as sign-off does, and takes further rounds on the nets
# that the one before routed again while the extracted design still misses a
# margin (19 slew pins in r2c on nets repaired to nominal wires).
export CW_ECO_CAP_SCALE = 1.12
export CW_ECO_FAST_CAP_SCALE = 0.88
export CW_ECO_ROUNDS = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

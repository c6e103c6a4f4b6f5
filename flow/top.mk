ifndef CW_PLATFORM
  include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP_VARIANT ?= base
SHANK_VARIANT ?= base
CW_TOP_BUILD = $(CW_BUILD)/flow/clearwing_sorter
TOP_RESULTS = $(CW_TOP_BUILD)/results/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)
TOP_LOGS = $(CW_TOP_BUILD)/logs/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)
TOP_PLACED = $(TOP_RESULTS)/3_4_place_resized.odb

# The partition's views: the provisional ones below until the partition's
# abstract is handed over, then CW_SHANK_VIEWS=$(SHANK_RESULTS), where
# abstract-shank writes the same file names.
CW_SHANK_VIEWS ?= $(CW_TOP_BUILD)/abstract

CW_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              PLATFORM_HOME=$(CW_PLATFORM_HOME) NUM_CORES=$(NUM_CORES) \
              DESIGN_CONFIG=$(CW_ROOT)/flow/clearwing_sorter/config.mk \
              WORK_HOME=$(CW_TOP_BUILD) FLOW_VARIANT=$(TOP_VARIANT) \
              SHANK_VARIANT=$(SHANK_VARIANT) CW_SHANK_VIEWS=$(CW_SHANK_VIEWS)

CW_STDCELL_LIB = $(CW_PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell
CW_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CW_RC = $(CW_PLATFORM_HOME)/ihp-sg13g2/setRC.tcl

# PROVISIONAL PARTITION VIEWS
# Written from the partition's latest database, one corner a session, with
# placement parasitics only.
CW_SHANK_SOURCE ?= $(firstword $(wildcard $(addprefix $(SHANK_RESULTS)/,\
                     4_cts.odb 3_place.odb 3_4_place_resized.odb 3_3_place_gp.odb 2_floorplan.odb)))
CW_CORNER_slow = slow_1p08V_125C slow_1p08V_125C
CW_CORNER_fast = fast_1p32V_m40C fast_1p32V_m55C
CW_CORNER_typ = typ_1p20V_25C typ_1p20V_25C

define cw_partition_view
	CW_SHANK_DB=$(CW_SHANK_SOURCE) CW_SHANK_SDC=$(CW_ROOT)/constraints/shank_sorter.sdc \
	CW_CORNER=$(1) CW_RC=$(CW_RC) CW_VIEWS=$(CW_TOP_BUILD)/abstract \
	CW_LIBERTY="$(CW_STDCELL_LIB)_$(word 1,$(CW_CORNER_$(1))).lib \
	  $(CW_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(word 2,$(CW_CORNER_$(1))).lib \
	  $(CW_SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(word 2,$(CW_CORNER_$(1))).lib" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(CW_ROOT)/flow/clearwing_sorter/partition_views.tcl
endef

.PHONY: provisional-views-top
provisional-views-top: $(CW_PLATFORM)
	@test -n "$(CW_SHANK_SOURCE)" || { echo "provisional-views-top: no database in $(SHANK_RESULTS)"; exit 1; }
	$(call cw_partition_view,slow)
	$(call cw_partition_view,fast)
	$(call cw_partition_view,typ)

# TOP STAGES
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top clean-top
synth-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) synth

floorplan-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) floorplan

# Global placement, chains stitched and the design repaired
place-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) 3_4_place_resized

cts-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) cts

route-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) route

final-top: $(CW_PLATFORM)
	$(CW_TOP_ORFS) finish

# Timing views and abstract of the top for chip integration, one corner a
# session as for the partition
TOP_ABSTRACT = $(CW_TOP_ORFS) run RUN_SCRIPT=$(CW_ROOT)/flow/common/abstract.tcl
.PHONY: abstract-top
abstract-top: final-top
	$(TOP_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(TOP_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(TOP_ABSTRACT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

# Any other stage of the top's flow, for example top-grt
top-%: $(CW_PLATFORM)
	$(CW_TOP_ORFS) $*

# SUPPLY CONNECTION
# Variant $(TOP_VARIANT)c, as connect-shank
.PHONY: connect-top
connect-top:
	test -f $(TOP_RESULTS)/6_final.odb
	for folder in results logs reports; do \
	  rm -rf $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)c; \
	  cp -a $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT) \
	    $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)c; \
	done
	CW_CONNECT_DB=$(TOP_RESULTS)c/6_final.odb openroad -no_init -exit $(CW_ROOT)/flow/common/supply_connect.tcl

clean-top:
	rm -rf $(CW_TOP_BUILD)/*/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)

# ECO ROUND
# As eco-shank: one more post-route repair on the routed top, read from disk,
# written as variant $(TOP_VARIANT)_eco and finished from there.
TOP_ECO_VARIANT = $(TOP_VARIANT)_eco
CW_TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  PLATFORM_HOME=$(CW_PLATFORM_HOME) NUM_CORES=$(NUM_CORES) \
                  DESIGN_CONFIG=$(CW_ROOT)/flow/clearwing_sorter/config.mk \
                  WORK_HOME=$(CW_TOP_BUILD) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
                  SHANK_VARIANT=$(SHANK_VARIANT) CW_SHANK_VIEWS=$(CW_SHANK_VIEWS)

.PHONY: eco-top
eco-top: $(CW_PLATFORM)
	test -f $(TOP_RESULTS)/5_2_route.odb
	for folder in results logs objects reports; do \
	  rm -rf $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_ECO_VARIANT); \
	  cp -a $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT) \
	    $(CW_TOP_BUILD)/$$folder/ihp-sg13g2/clearwing_sorter/$(TOP_ECO_VARIANT); \
	done
	cd $(CW_TOP_BUILD)/results/ihp-sg13g2/clearwing_sorter/$(TOP_ECO_VARIANT) && \
	  rm -f 5_3_* 5_route.* 6_* clearwing_sorter.lef clearwing_sorter_*.lib
	$(CW_TOP_ECO_ORFS) run RUN_SCRIPT=$(CW_ROOT)/flow/common/eco_round.tcl \
	  CW_REPAIR_MODE=$(CW_REPAIR_MODE) RUN_LOG_NAME_STEM=5_4_eco_round
	$(CW_TOP_ECO_ORFS) finish
	$(MAKE) --no-print-directory abstract-top TOP_VARIANT=$(TOP_ECO_VARIANT)

# PLACED TOP REPORTS
.PHONY: timing-top congestion-top picture-top

# Setup at the slow corner in func and aging
timing-top: place-top
	for mode in func aging; do \
	  CW_TIMING_DB=$(TOP_PLACED) CW_RC=$(CW_RC) \
	  CW_LIBERTY="$(CW_STDCELL_LIB)_slow_1p08V_125C.lib $(CW_SHANK_VIEWS)/shank_sorter_slow.lib" \
	  CW_SDC=$(CW_ROOT)/constraints/clearwing_sorter.sdc SIGNOFF_MODE=$$mode \
	    openroad -no_init -exit -threads $(NUM_CORES) -log $(TOP_LOGS)/3_4_timing_$$mode.log \
	    $(CW_ROOT)/flow/clearwing_sorter/placed_timing.tcl || exit 1; \
	done

# Global-route overflow after legalization, in a scratch session
congestion-top: place-top
	CW_CONGESTION_DB=$(TOP_PLACED) CW_CONGESTION_REPORT=$(TOP_LOGS)/3_4_congestion.rpt \
	  openroad -no_init -exit -threads $(NUM_CORES) -log $(TOP_LOGS)/3_4_congestion.log \
	  $(CW_ROOT)/flow/clearwing_sorter/placed_congestion.tcl

picture-top: place-top
	CW_PICTURE_DB=$(TOP_PLACED) CW_PICTURE=$(TOP_RESULTS)/3_4_place_resized.png \
	  openroad -no_init -exit $(CW_ROOT)/flow/clearwing_sorter/picture.tcl

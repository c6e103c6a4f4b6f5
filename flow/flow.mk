CW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CW_BUILD := $(CW_ROOT)/build
CW_PLATFORM_HOME := $(CW_BUILD)/platform
CW_PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2

# One run at a time, eight threads, so that placement is reproducible
NUM_CORES := 8
SHANK_VARIANT ?= base

CW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
          PLATFORM_HOME=$(CW_PLATFORM_HOME) NUM_CORES=$(NUM_CORES)
SHANK_ORFS = $(CW_ORFS) DESIGN_CONFIG=$(CW_ROOT)/flow/shank_sorter/config.mk \
             WORK_HOME=$(CW_BUILD)/flow/shank_sorter FLOW_VARIANT=$(SHANK_VARIANT)
SHANK_RESULTS = $(CW_BUILD)/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)
SHANK_LOGS = $(CW_BUILD)/flow/shank_sorter/logs/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)

# PLATFORM COPY
CW_PLATFORM = $(CW_PLATFORM_HOME)/ihp-sg13g2/config.mk
$(CW_PLATFORM): $(CW_ROOT)/flow/platform/implant_rules.tcl
	tclsh $< $(CW_PLATFORM_SOURCE) $(CW_PLATFORM_HOME)/ihp-sg13g2
	touch $@

.PHONY: platform
platform: $(CW_PLATFORM)

# SHANK PARTITION
.PHONY: synth-shank floorplan-shank place-shank cts-shank route-shank final-shank \
        abstract-shank abstract-early-shank check-floorplan-shank check-floorplan-bad-shank picture-shank clean-shank
synth-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) synth

floorplan-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) floorplan

# Global placement with the chains stitched, as CI runs it
place-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) 3_3_place_gp

cts-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) cts

route-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) route

final-shank: $(CW_PLATFORM)
	$(SHANK_ORFS) finish

# With several corners loaded, every view gets the slow clock-to-output, so
# each Liberty view is written in a session of its own.
SHANK_ABSTRACT = $(SHANK_ORFS) run RUN_SCRIPT=$(CW_ROOT)/flow/common/abstract.tcl
abstract-shank: final-shank
	$(SHANK_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(SHANK_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(SHANK_ABSTRACT) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ

# Views from the built tree, so that the top can start before the
# partition is routed. Their clock latency is the tree's, not the routed one.
abstract-early-shank: cts-shank
	$(SHANK_ABSTRACT) CORNERS=slow ABSTRACT_SOURCE=4_cts RUN_LOG_NAME_STEM=abstract_slow
	$(SHANK_ABSTRACT) CORNERS=fast ABSTRACT_SOURCE=4_cts RUN_LOG_NAME_STEM=abstract_fast
	$(SHANK_ABSTRACT) CORNERS=typ ABSTRACT_SOURCE=4_cts RUN_LOG_NAME_STEM=abstract_typ

check-floorplan-shank: place-shank
	CW_CHECK_DB=$(SHANK_RESULTS)/3_3_place_gp.odb CW_START_DB=$(SHANK_RESULTS)/2_floorplan.odb \
	CW_CHECK_CONFIG=$(CW_ROOT)/flow/shank_sorter/config.mk \
	  openroad -no_init -exit $(CW_ROOT)/flow/scripts/check_floorplan.tcl

# Layout picture of a stage, for example make picture-shank STAGE=3_3_place_gp
STAGE ?= 3_3_place_gp
picture-shank:
	mkdir -p $(CW_BUILD)/flow/pictures
	CW_PICTURE_DB=$(SHANK_RESULTS)/$(STAGE).odb \
	CW_PICTURE=$(CW_BUILD)/flow/pictures/shank_sorter_$(STAGE).png \
	  openroad -no_init -exit $(CW_ROOT)/flow/scripts/layout_picture.tcl

# The check must fail on a copy with known faults
check-floorplan-bad-shank: place-shank
	CW_GOOD_DB=$(SHANK_RESULTS)/3_3_place_gp.odb CW_BAD_DB=$(SHANK_RESULTS)/bad_floorplan.odb \
	  openroad -no_init -exit $(CW_ROOT)/tests/cases/floorplan_bad/make_bad_floorplan.tcl
	CW_CHECK_DB=$(SHANK_RESULTS)/bad_floorplan.odb CW_START_DB=$(SHANK_RESULTS)/2_floorplan.odb \
	CW_CHECK_CONFIG=$(CW_ROOT)/flow/shank_sorter/config.mk \
	  openroad -no_init -exit $(CW_ROOT)/flow/scripts/check_floorplan.tcl; \
	  test $$? -eq 1

# Any other stage of the partition's flow, for example shank-grt
shank-%: $(CW_PLATFORM)
	$(SHANK_ORFS) $*

clean-shank:
	rm -rf $(CW_BUILD)/flow/shank_sorter/*/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)

# SUPPLY CONNECTION
# Variant $(SHANK_VARIANT)c: a finished partition whose dont-touch cells
# missed global_connect, with every supply pin connected (supply_connect.tcl)
.PHONY: connect-shank
connect-shank:
	test -f $(SHANK_RESULTS)/6_final.odb
	for folder in results logs reports; do \
	  rm -rf $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)c; \
	  cp -a $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT) \
	    $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)c; \
	done
	CW_CONNECT_DB=$(SHANK_RESULTS)c/6_final.odb openroad -no_init -exit $(CW_ROOT)/flow/common/supply_connect.tcl

# ECO ROUND
# A further post-route repair in CW_REPAIR_MODE on the routed partition,
# written as variant $(SHANK_VARIANT)_eco and finished from there.
SHANK_ECO_VARIANT = $(SHANK_VARIANT)_eco
SHANK_ECO_ORFS = $(CW_ORFS) DESIGN_CONFIG=$(CW_ROOT)/flow/shank_sorter/config.mk \
                 WORK_HOME=$(CW_BUILD)/flow/shank_sorter FLOW_VARIANT=$(SHANK_ECO_VARIANT)
CW_REPAIR_MODE ?= aging

.PHONY: eco-shank
eco-shank: $(CW_PLATFORM)
	test -f $(SHANK_RESULTS)/5_2_route.odb
	for folder in results logs objects reports; do \
	  rm -rf $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_ECO_VARIANT); \
	  cp -a $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT) \
	    $(CW_BUILD)/flow/shank_sorter/$$folder/ihp-sg13g2/shank_sorter/$(SHANK_ECO_VARIANT); \
	done
	cd $(CW_BUILD)/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_ECO_VARIANT) && \
	  rm -f 5_3_* 5_route.* 6_* shank_sorter.lef shank_sorter_*.lib
	$(SHANK_ECO_ORFS) run RUN_SCRIPT=$(CW_ROOT)/flow/common/eco_round.tcl \
	  CW_REPAIR_MODE=$(CW_REPAIR_MODE) RUN_LOG_NAME_STEM=5_4_eco_round
	$(SHANK_ECO_ORFS) finish
	$(MAKE) --no-print-directory abstract-shank SHANK_VARIANT=$(SHANK_ECO_VARIANT)

# AREA BY UNIT
# Cell area by unit and class and flip-flops by register group, from scratch
# synthesis runs in build/area. AREA_NETLIST and AREA_FLOORPLAN take a
# finished build's flat netlist and floorplan database instead of new ones.
.PHONY: area-shank
area-shank: $(CW_PLATFORM)
	python3 $(CW_ROOT)/flow/scripts/area_by_unit.py --build $(CW_BUILD)/area \
	  --platform-home $(CW_PLATFORM_HOME) --threads 4 \
	  $(if $(AREA_NETLIST),--flat-netlist $(AREA_NETLIST)) \
	  $(if $(AREA_FLOORPLAN),--floorplan-db $(AREA_FLOORPLAN))

ifndef CW_TOP_BUILD
  include $(dir $(lastword $(MAKEFILE_LIST)))top.mk
endif

# HAND-OFF VIEWS
# Collected from the routed databases of SHANK_VARIANT and TOP_VARIANT and
# from sign-off's own netlists and extractions of them. Nothing here runs a
# flow stage: the views must already stand where make signoff leaves them.
HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff
SHANK_COMMIT ?= $(shell git -C $(CW_ROOT) rev-parse --short HEAD)
TOP_COMMIT ?= $(shell git -C $(CW_ROOT) rev-parse --short HEAD)

# Files whose sign-off hash may differ, each named with its reason in
# HANDOFF_CHANGED_REASON, for example a GDS merged again from the same DEF
HANDOFF_CHANGED ?=
HANDOFF_CHANGED_REASON ?=

HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_SIGNOFF = $(abspath $(SIGNOFF_OUT))
HANDOFF_SHANK = $(HANDOFF_DIR)/shank_sorter
HANDOFF_TOP = $(HANDOFF_DIR)/clearwing_sorter
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func aging shift
HANDOFF_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_THREADS ?= 2

# Relative to the repository root, as sign-off's report names them
HANDOFF_SHANK_RESULTS = build/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_VARIANT)
HANDOFF_TOP_RESULTS = build/flow/clearwing_sorter/results/ihp-sg13g2/clearwing_sorter/$(TOP_VARIANT)

HANDOFF_LEF = $(CW_PLATFORM_HOME)/ihp-sg13g2/lef/sg13g2_tech.lef \
              $(CW_PLATFORM_HOME)/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_SRAM_LEF = $(foreach m,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# Liberty of the cells below each level, by corner
handoff_libs_shank = $(CW_STDCELL_LIB)_$(word 1,$(CW_CORNER_$(1))).lib \
  $(foreach m,$(HANDOFF_SRAMS),$(CW_SRAM_LIB)/$(m)_$(word 2,$(CW_CORNER_$(1))).lib)
handoff_libs_top = $(CW_STDCELL_LIB)_$(word 1,$(CW_CORNER_$(1))).lib $(HANDOFF_SHANK)/shank_sorter_$(1).lib

# Environment of a timing session on the handed-off netlist and parasitics:
# design, its folder name for the libraries (shank or top), corners
define handoff_env
CW_DESIGN=$(1) CW_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CW_CORNERS="$(3)" \
$(foreach c,$(3),CW_LIBERTY_$(c)="$(call handoff_libs_$(2),$(c))" \
  CW_SPEF_$(c)=$(HANDOFF_DIR)/$(1)/$(1)_$(word 1,$(CW_CORNER_$(c))).spef)
endef

.PHONY: handoff handoff-collect handoff-sdc handoff-reports handoff-check

handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-collect
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-reports
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check
	cd $(HANDOFF_DIR) && find shank_sorter clearwing_sorter -type f | sort | xargs sha256sum > reports/SHA256SUMS
	@echo "handoff: views of $(SHANK_VARIANT) and $(TOP_VARIANT) in $(HANDOFF)"

# SOURCES AND COPIES
# The sign-off reports must name the databases and views that are handed
# off, unchanged since they were judged.
define handoff_copy
	cp $(CW_ROOT)/$(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(CW_ROOT)/$(2)/$(1).lef $(foreach c,$(HANDOFF_CORNERS),$(CW_ROOT)/$(2)/$(1)_$(c).lib) $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v $(HANDOFF_DIR)/$(1)/$(1).pg.v
	$(foreach c,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(word 1,$(CW_CORNER_$(c))).spef \
	  $(HANDOFF_DIR)/$(1)/$(1)_$(word 1,$(CW_CORNER_$(c))).spef;)
endef

handoff-collect:
	rm -rf $(HANDOFF_SHANK) $(HANDOFF_TOP) $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_SHANK) $(HANDOFF_TOP) $(HANDOFF_REPORTS)
	printf 'partition\tshank_sorter\t%s\t%s\ntop\tclearwing_sorter\t%s\t%s\n' \
	  $(SHANK_VARIANT) $(SHANK_COMMIT) $(TOP_VARIANT) $(TOP_COMMIT) > $(HANDOFF_REPORTS)/BUILD
	cd $(CW_ROOT) && python3 flow/scripts/handoff_source.py $(HANDOFF_SIGNOFF)/shank_sorter/report.json \
	  $(filter-out $(HANDOFF_CHANGED),$(addprefix $(HANDOFF_SHANK_RESULTS)/,6_final.odb 6_final.gds)) \
	  >> $(HANDOFF_REPORTS)/BUILD || { cat $(HANDOFF_REPORTS)/BUILD; exit 1; }
	cd $(CW_ROOT) && python3 flow/scripts/handoff_source.py $(HANDOFF_SIGNOFF)/clearwing_sorter/report.json \
	  $(filter-out $(HANDOFF_CHANGED),$(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.gds) \
	    $(addprefix $(HANDOFF_SHANK_RESULTS)/,6_final.gds shank_sorter.lef $(foreach c,$(HANDOFF_CORNERS),shank_sorter_$(c).lib))) \
	  >> $(HANDOFF_REPORTS)/BUILD || { cat $(HANDOFF_REPORTS)/BUILD; exit 1; }
	$(foreach f,$(HANDOFF_CHANGED),printf 'handoff_source: %s taken although it changed after sign-off: %s\n' \
	  $(f) "$(HANDOFF_CHANGED_REASON)" >> $(HANDOFF_REPORTS)/BUILD;)
	cat $(HANDOFF_REPORTS)/BUILD
	$(call handoff_copy,shank_sorter,$(HANDOFF_SHANK_RESULTS))
	$(call handoff_copy,clearwing_sorter,$(HANDOFF_TOP_RESULTS))

# CONSTRAINTS
# One plain SDC a mode and level, from the project's SDC on the handed-off
# netlist with all three corners' parasitics
handoff-sdc:
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_env,shank_sorter,shank,$(HANDOFF_CORNERS)) CW_MODE=$(mode) \
	  CW_SDC=$(CW_ROOT)/constraints/shank_sorter.sdc CW_OUT=$(HANDOFF_SHANK)/shank_sorter_$(mode).sdc \
	  sta -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_sdc.tcl && \
	  $(call handoff_env,clearwing_sorter,top,$(HANDOFF_CORNERS)) CW_MODE=$(mode) \
	  CW_SDC=$(CW_ROOT)/constraints/clearwing_sorter.sdc CW_OUT=$(HANDOFF_TOP)/clearwing_sorter_$(mode).sdc \
	  sta -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_sdc.tcl &&) true
	$(foreach level,shank_sorter clearwing_sorter,$(foreach mode,$(HANDOFF_MODES),test -s $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc &&)) true

# INTEGRATION REPORTS
# Pin places and supply shapes of the routed top, and in each mode and
# corner the clk_core arrival at the event port registers and the worst
# slack of each interface under its budgets
handoff-reports:
	CW_PINS_DB=$(CW_ROOT)/$(HANDOFF_TOP_RESULTS)/6_final.odb CW_PINS_OUT=$(HANDOFF_REPORTS)/pins.tsv \
	CW_SUPPLY_OUT=$(HANDOFF_REPORTS)/supply.tsv \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(CW_ROOT)/flow/scripts/edge_pins.tcl
	printf 'mode\tcorner\tregisters\tearliest_ns\tlatest_ns\tmean_ns\n' > $(HANDOFF_REPORTS)/event_clock_window.tsv
	printf 'mode\tcorner\tinterface\tdirection\tsetup_ns\thold_ns\n' > $(HANDOFF_REPORTS)/port_slack.tsv
	$(foreach mode,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	  $(call handoff_env,clearwing_sorter,top,$(c)) CW_MODE=$(mode) CW_CORNER_NAME=$(word 1,$(CW_CORNER_$(c))) \
	  CW_SDC=$(CW_ROOT)/constraints/clearwing_sorter.sdc CW_WINDOW_OUT=$(HANDOFF_REPORTS)/event_clock_window.tsv \
	  CW_PORTS_OUT=$(HANDOFF_REPORTS)/port_slack.tsv \
	  sta -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/port_timing.tcl &&)) true
	test $$(wc -l < $(HANDOFF_REPORTS)/event_clock_window.tsv) -eq $$(( $(words $(HANDOFF_MODES)) * $(words $(HANDOFF_CORNERS)) + 1 ))
	test $$(wc -l < $(HANDOFF_REPORTS)/port_slack.tsv) -eq $$(( 5 * $(words $(HANDOFF_MODES)) * $(words $(HANDOFF_CORNERS)) + 1 ))

# OPEN CHECK
# Every view is read back: LEF against each Liberty view's pins, netlist
# linked with its parasitics and each mode's written SDC, the netlist with
# supply pins linked, and the partition's cells found in the top's GDS.
handoff-check:
	CW_DESIGN=shank_sorter CW_LEF="$(HANDOFF_LEF) $(HANDOFF_SHANK)/shank_sorter.lef" \
	CW_VIEWS="$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SHANK)/shank_sorter_$(c).lib)" \
	  openroad -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_REPORTS)/open_shank_sorter_views.log
	CW_DESIGN=clearwing_sorter CW_LEF="$(HANDOFF_LEF) $(HANDOFF_TOP)/clearwing_sorter.lef" \
	CW_VIEWS="$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/clearwing_sorter_$(c).lib)" \
	  openroad -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_REPORTS)/open_clearwing_sorter_views.log
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_env,shank_sorter,shank,$(HANDOFF_CORNERS)) CW_LEF="$(HANDOFF_LEF) $(HANDOFF_SRAM_LEF)" \
	  CW_HANDOFF_SDC=$(HANDOFF_SHANK)/shank_sorter_$(mode).sdc \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(CW_ROOT)/flow/scripts/handoff_open.tcl \
	  > $(HANDOFF_REPORTS)/open_shank_sorter_$(mode).log && \
	  $(call handoff_env,clearwing_sorter,top,$(HANDOFF_CORNERS)) CW_LEF="$(HANDOFF_LEF) $(HANDOFF_SHANK)/shank_sorter.lef" \
	  CW_HANDOFF_SDC=$(HANDOFF_TOP)/clearwing_sorter_$(mode).sdc \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(CW_ROOT)/flow/scripts/handoff_open.tcl \
	  > $(HANDOFF_REPORTS)/open_clearwing_sorter_$(mode).log &&) true
	CW_DESIGN=shank_sorter CW_NETLIST=$(HANDOFF_SHANK)/shank_sorter.pg.v CW_CORNERS=slow \
	CW_LIBERTY_slow="$(call handoff_libs_shank,slow)" \
	  sta -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_load.tcl > $(HANDOFF_REPORTS)/open_shank_sorter_pg.log
	CW_DESIGN=clearwing_sorter CW_NETLIST=$(HANDOFF_TOP)/clearwing_sorter.pg.v CW_CORNERS=slow \
	CW_LIBERTY_slow="$(call handoff_libs_top,slow)" \
	  sta -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_load.tcl > $(HANDOFF_REPORTS)/open_clearwing_sorter_pg.log
	klayout -b -r $(CW_ROOT)/flow/scripts/handoff_gds.py -rd top=$(HANDOFF_TOP)/clearwing_sorter.gds \
	  -rd partition=$(HANDOFF_SHANK)/shank_sorter.gds > $(HANDOFF_REPORTS)/open_gds.log
	! grep -l -E "^(Error|\[ERROR)" $(HANDOFF_REPORTS)/open_*.log
	grep -h -E "^handoff_" $(HANDOFF_REPORTS)/open_*.log

# The open check must fail on a LEF without one of its pins and on a top GDS
# that does not hold the partitions
.PHONY: handoff-check-bad
handoff-check-bad:
	mkdir -p $(HANDOFF_REPORTS)/bad
	sed '/^  PIN evt_ready$$/,/^  END evt_ready$$/d' $(HANDOFF_TOP)/clearwing_sorter.lef > $(HANDOFF_REPORTS)/bad/clearwing_sorter.lef
	CW_DESIGN=clearwing_sorter CW_LEF="$(HANDOFF_LEF) $(HANDOFF_REPORTS)/bad/clearwing_sorter.lef" \
	CW_VIEWS=$(HANDOFF_TOP)/clearwing_sorter_slow.lib \
	  openroad -no_init -no_splash -exit $(CW_ROOT)/flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_REPORTS)/bad/views.log; test $$? -eq 1
	grep -q "FAIL clearwing_sorter_slow, missing: , not in the LEF: evt_ready" $(HANDOFF_REPORTS)/bad/views.log
	klayout -b -r $(CW_ROOT)/flow/scripts/handoff_gds.py -rd top=$(HANDOFF_SHANK)/shank_sorter.gds \
	  -rd partition=$(HANDOFF_SHANK)/shank_sorter.gds > $(HANDOFF_REPORTS)/bad/gds.log; test $$? -eq 1
	grep -q "FAIL top cells" $(HANDOFF_REPORTS)/bad/gds.log

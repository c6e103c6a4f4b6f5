CW_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef CW_PLATFORM
  include $(CW_CHECKS_DIR)/../flow/flow.mk
endif
ifndef TOP_RESULTS
  include $(CW_CHECKS_DIR)/../flow/top.mk
endif

CW_CHECKS_BUILD ?= $(CW_BUILD)/checks
CHECK_THREADS ?= 4
CW_LAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CW_LAYOUT_OPENROAD = openroad -no_init -exit -threads 1

.PHONY: check-scan-shank check-scan-shank-bad check-scan-top check-scan-top-bad \
        check-four-state check-four-state-bad \
        check-clock-rule-shank check-clock-rule-shank-bad check-clock-rule-top check-clock-rule-top-bad \
        check-utilization-shank check-utilization-shank-bad

# The bad-input targets pass when the check exits with 1 on their input
# A miss that stands in signoff/pending under KEY is reported as listed and
# lets the step pass; a listed key whose check passes is stale and fails, as
# sign-off treats its own pending rows. Any other status stays a failure.
define cw_listed
	status=$$?; listed=$$(grep -c "^$(1) " $(CW_ROOT)/signoff/pending); \
	if [ $$status -eq 1 ] && [ $$listed -gt 0 ]; then \
	  echo "$@: LISTED MISS, signoff/pending row $(1)"; \
	elif [ $$status -eq 0 ] && [ $$listed -gt 0 ]; then \
	  echo "$@: FAIL, the check passes but signoff/pending still lists $(1)"; exit 1; \
	else \
	  exit $$status; \
	fi
endef

define cw_layout_expect_failure
	status=$$?; if [ $$status -eq 1 ]; then \
	  echo "$@: PASS, the check failed on the bad input"; \
	else \
	  echo "$@: FAIL, the check returned $$status on the bad input, not 1"; exit 1; \
	fi
endef

# SCAN FLUSH
# The final netlists are the ones that sign-off writes from each database
SCAN_SHANK_NETLIST ?= $(CW_ROOT)/build/signoff/shank_sorter/layout/final.v
SCAN_SHANK_CHAINS ?= $(SHANK_RESULTS)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CW_ROOT)/build/signoff/clearwing_sorter/layout/final.v
SCAN_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt

SCAN_FLUSH = python3 $(CW_ROOT)/checks/scan_flush/scan_flush.py --threads $(CHECK_THREADS) \
  --liberty $(CW_LAYOUT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --sram-models $(CW_LAYOUT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CW_LAYOUT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(CW_LAYOUT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SHANK_ARGS = --design shank_sorter --chains $(SCAN_SHANK_CHAINS) \
  --config $(CW_ROOT)/flow/shank_sorter/config.mk
SCAN_TOP_ARGS = --design clearwing_sorter --chains $(SCAN_TOP_CHAINS) \
  --config $(CW_ROOT)/flow/clearwing_sorter/config.mk \
  --partition shank_sorter --partition-netlist $(SCAN_SHANK_NETLIST) \
  --partition-chains $(SCAN_SHANK_CHAINS) --partition-config $(CW_ROOT)/flow/shank_sorter/config.mk

check-scan-shank:
	$(SCAN_FLUSH) $(SCAN_SHANK_ARGS) --netlist $(SCAN_SHANK_NETLIST) --work $(CW_CHECKS_BUILD)/scan_shank

# The top's chains 0 to 15 run through the partition's netlist
check-scan-top:
	$(SCAN_FLUSH) $(SCAN_TOP_ARGS) --netlist $(SCAN_TOP_NETLIST) --work $(CW_CHECKS_BUILD)/scan_top

check-scan-shank-bad:
	mkdir -p $(CW_CHECKS_BUILD)/scan_shank_bad
	python3 $(CW_ROOT)/tests/cases/scan_flush_bad/make_bad_netlist.py \
	  $(SCAN_SHANK_NETLIST) $(SCAN_SHANK_CHAINS) $(CW_CHECKS_BUILD)/scan_shank_bad/bad.v
	$(SCAN_FLUSH) $(SCAN_SHANK_ARGS) --netlist $(CW_CHECKS_BUILD)/scan_shank_bad/bad.v \
	  --work $(CW_CHECKS_BUILD)/scan_shank_bad; \
	$(cw_layout_expect_failure)

check-scan-top-bad:
	mkdir -p $(CW_CHECKS_BUILD)/scan_top_bad
	python3 $(CW_ROOT)/tests/cases/scan_flush_bad/make_bad_netlist.py \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(CW_CHECKS_BUILD)/scan_top_bad/bad.v
	$(SCAN_FLUSH) $(SCAN_TOP_ARGS) --netlist $(CW_CHECKS_BUILD)/scan_top_bad/bad.v \
	  --work $(CW_CHECKS_BUILD)/scan_top_bad; \
	$(cw_layout_expect_failure)

# FOUR-STATE RESET
# FOUR_STATE_SOURCE=netlist runs the top's and the partition's final netlists
FOUR_STATE_SOURCE ?= rtl
FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FOUR_STATE_SHANK_NETLIST ?= $(SHANK_RESULTS)/6_final.v
FOUR_STATE_INPUTS = $(if $(filter netlist,$(FOUR_STATE_SOURCE)),$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_SHANK_NETLIST))

check-four-state:
	sh $(CW_ROOT)/checks/four_state/four_state.sh $(CW_CHECKS_BUILD)/four_state_$(FOUR_STATE_SOURCE) \
	  $(FOUR_STATE_SOURCE) $(FOUR_STATE_INPUTS)

check-four-state-bad:
	sh $(CW_ROOT)/tests/cases/four_state_bad/make_bad_rtl.sh $(CW_CHECKS_BUILD)/four_state_bad
	sh $(CW_ROOT)/checks/four_state/four_state.sh $(CW_CHECKS_BUILD)/four_state_bad rtl \
	  $(CW_CHECKS_BUILD)/four_state_bad; \
	$(cw_layout_expect_failure)

# CLOCK ROUTING RULE
CLOCK_RULE_SHANK_DB ?= $(SHANK_RESULTS)/6_final.odb
CLOCK_RULE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CLOCK_ACCESS_UM ?= 1.5

# Database, configuration and output folder; the offending shapes are listed
# in offending.txt there, and those below the rule's spacing in spacing.txt.
define cw_clock_rule
	mkdir -p $(3)
	CW_CHECK_DB=$(1) CW_CHECK_CONFIG=$(2) CW_CLOCK_REPORT=$(3)/offending.txt \
	CW_CLOCK_SPACING_REPORT=$(3)/spacing.txt CW_ACCESS_UM=$(CLOCK_ACCESS_UM) \
	  $(CW_LAYOUT_OPENROAD) -log $(3)/check.log $(CW_ROOT)/checks/clock_rule.tcl > /dev/null; \
	status=$$?; grep -E "^(clock_rule|MISS|ok|        )" $(3)/check.log; (exit $$status)
endef

check-clock-rule-shank:
	$(call cw_clock_rule,$(CLOCK_RULE_SHANK_DB),$(CW_ROOT)/flow/shank_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_shank); \
	$(call cw_listed,clock-rule-shank)

check-clock-rule-top:
	$(call cw_clock_rule,$(CLOCK_RULE_TOP_DB),$(CW_ROOT)/flow/clearwing_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_top); \
	$(call cw_listed,clock-rule-top)

# Strays of a clock rule run sorted by their place in the tree, with the
# global route's guides and the Metal4 tracks over their pins (run record
# Clock routing rule); run after the check, whose list they read
.PHONY: clock-classes-shank clock-classes-top
define cw_clock_classes
	CW_CLASS_DB=$(1) CW_CLASS_GRT=$(dir $(1))5_1_grt.odb CW_CLASS_STRAYS=$(3)/offending.txt \
	CW_CLASS_CONFIG=$(2) CW_CLASS_OUT=$(3)/classes.txt CW_CLASS_LIST=$(3)/strays.txt \
	  $(CW_LAYOUT_OPENROAD) -log $(3)/classes.log $(CW_ROOT)/flow/scripts/clock_stray_classes.tcl > /dev/null; \
	status=$$?; cat $(3)/classes.txt; (exit $$status)
endef

clock-classes-shank:
	$(call cw_clock_classes,$(CLOCK_RULE_SHANK_DB),$(CW_ROOT)/flow/shank_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_shank)

clock-classes-top:
	$(call cw_clock_classes,$(CLOCK_RULE_TOP_DB),$(CW_ROOT)/flow/clearwing_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_top)

# The routed database may break the rule already, so the bad copy must also
# show each of its five faults.
define cw_clock_rule_bad
	mkdir -p $(3)
	CW_GOOD_DB=$(1) CW_BAD_DB=$(3)/bad.odb \
	  $(CW_LAYOUT_OPENROAD) -log $(3)/make_bad.log $(CW_ROOT)/tests/cases/clock_rule_bad/make_bad_clock.tcl > /dev/null || \
	  { tail -n 5 $(3)/make_bad.log; exit 1; }
	$(call cw_clock_rule,$(3)/bad.odb,$(2),$(3)); \
	status=$$?; \
	for fault in "without CW_CLOCK_2W2S" "have no routed wire" "Metal4 segment 0.20 um wide" \
	  "below double spacing outside pin access"; do \
	  grep -q "$$fault" $(3)/check.log || { echo "$@: FAIL, the check missed the fault '$$fault'"; exit 1; }; \
	done; \
	stray=$$(cat $(3)/stray_net.txt); \
	grep -F "$$stray " $(3)/offending.txt | grep -q "Metal3 segment" || \
	  { echo "$@: FAIL, the check missed the Metal3 segment on $$stray"; exit 1; }; \
	crowded=$$(cat $(3)/crowded_net.txt); \
	grep -F "$$crowded " $(3)/spacing.txt | grep -v "at pin access" | grep -q "0.300 um .* net clock_rule_bad_neighbour" || \
	  { echo "$@: FAIL, the check missed clock_rule_bad_neighbour beside $$crowded"; exit 1; }; \
	(exit $$status); \
	$(cw_layout_expect_failure)
endef

check-clock-rule-shank-bad:
	$(call cw_clock_rule_bad,$(CLOCK_RULE_SHANK_DB),$(CW_ROOT)/flow/shank_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_shank_bad)

check-clock-rule-top-bad:
	$(call cw_clock_rule_bad,$(CLOCK_RULE_TOP_DB),$(CW_ROOT)/flow/clearwing_sorter/config.mk,$(CW_CHECKS_BUILD)/clock_rule_top_bad)

# STARTING UTILIZATION
# The target is the specification's, the tolerance ours
UTILIZATION_START_DB ?= $(SHANK_RESULTS)/2_floorplan.odb
UTILIZATION_FINAL_DB ?= $(wildcard $(SHANK_RESULTS)/6_final.odb)
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 1

# Floorplan database, routed database or none, and output folder
define cw_utilization
	mkdir -p $(3)
	CW_START_DB=$(1) CW_FINAL_DB=$(2) CW_UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	CW_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  $(CW_LAYOUT_OPENROAD) -log $(3)/check.log $(CW_ROOT)/checks/utilization.tcl > /dev/null; \
	status=$$?; grep "^utilization" $(3)/check.log; (exit $$status)
endef

check-utilization-shank:
	$(call cw_utilization,$(UTILIZATION_START_DB),$(UTILIZATION_FINAL_DB),$(CW_CHECKS_BUILD)/utilization_shank); \
	$(call cw_listed,utilization-shank)

check-utilization-shank-bad:
	mkdir -p $(CW_CHECKS_BUILD)/utilization_shank_bad
	CW_GOOD_DB=$(UTILIZATION_START_DB) CW_BAD_DB=$(CW_CHECKS_BUILD)/utilization_shank_bad/bad.odb \
	  $(CW_LAYOUT_OPENROAD) -log $(CW_CHECKS_BUILD)/utilization_shank_bad/make_bad.log \
	  $(CW_ROOT)/tests/cases/utilization_bad/make_bad_utilization.tcl > /dev/null || \
	  { tail -n 5 $(CW_CHECKS_BUILD)/utilization_shank_bad/make_bad.log; exit 1; }
	$(call cw_utilization,$(CW_CHECKS_BUILD)/utilization_shank_bad/bad.odb,,$(CW_CHECKS_BUILD)/utilization_shank_bad); \
	$(cw_layout_expect_failure)

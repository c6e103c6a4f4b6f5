CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD ?= $(CHECK_ROOT)/build
CHECK_OUT ?= $(CHECK_BUILD)/checks/timing

# Sessions run one after another, so this is the whole thread count. A session that outlives the timeout fails.
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_STA ?= timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(CHECK_THREADS)

# LIBRARIES
# Each corner gives sign-off's name, then the SRAM views' (their fast view is at -55 C)
CHECK_CORNER_slow ?= slow_1p08V_125C slow_1p08V_125C
CHECK_CORNER_typ ?= typ_1p20V_25C typ_1p20V_25C
CHECK_CORNER_fast ?= fast_1p32V_m40C fast_1p32V_m55C
CHECK_STDCELL_LIB ?= $(CHECK_BUILD)/platform/ihp-sg13g2/lib/sg13g2_stdcell
CHECK_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_SRAMS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
check_liberty = $(CHECK_STDCELL_LIB)_$(word 1,$(CHECK_CORNER_$(1))).lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_LIB)/$(sram)_$(word 2,$(CHECK_CORNER_$(1))).lib)

# INPUTS
# The netlist and parasitics of one sign-off run of each level. CORNER in a SPEF name stands for the corner's name.
CHECK_SHANK_SIGNOFF ?= $(CHECK_BUILD)/signoff/shank_sorter
CHECK_TOP_SIGNOFF ?= $(CHECK_BUILD)/signoff/clearwing_sorter
CHECK_SHANK_NETLIST ?= $(CHECK_SHANK_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_SHANK_SPEF ?= $(CHECK_SHANK_SIGNOFF)/parasitics/CORNER.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_SIGNOFF)/parasitics/CORNER.spef
CHECK_SHANK_SDC ?= $(CHECK_ROOT)/constraints/shank_sorter.sdc
CHECK_TOP_SDC ?= $(CHECK_ROOT)/constraints/clearwing_sorter.sdc
CHECK_TOP_PARTITIONS ?= u_shank0 u_shank1 u_shank2 u_shank3

# LIMITS
CHECK_INSERTION_LIMIT ?= 5.1
CHECK_SKEW_LIMIT ?= 0.6
CHECK_PARTITION_INSERTION ?= 2.3
CHECK_PARTITION_SKEW ?= 0.35
CHECK_PARTITION_BINDS ?= 1
CHECK_SLEW_LIMIT ?= 0.5
CHECK_SLEW_TYPICAL ?= 0.15
CHECK_WORST ?= 10

# MODES AND CORNERS
CHECK_LATENCY_MODES ?= func aging
CHECK_LATENCY_CORNERS ?= slow
CHECK_SLEW_MODES ?= func aging shift
CHECK_SLEW_CORNERS ?= slow typ fast
CHECK_FLAT_MODES ?= func aging shift
CHECK_FLAT_CORNERS ?= slow typ fast
# latency, slew or both, judged in the flat timing sessions as well
CHECK_FLAT_CLOCK ?=

check_design_shank = shank_sorter
check_design_top = clearwing_sorter
check_env_shank = CW_CHECK_TOP=shank_sorter CW_CHECK_LEVEL=partition \
  CW_CHECK_NETLISTS="$(CHECK_SHANK_NETLIST)" CW_CHECK_SPEF="$(CHECK_SHANK_SPEF)" CW_CHECK_SDC="$(CHECK_SHANK_SDC)"
check_env_top = CW_CHECK_TOP=clearwing_sorter CW_CHECK_LEVEL=top \
  CW_CHECK_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_SHANK_NETLIST)" CW_CHECK_SPEF="$(CHECK_TOP_SPEF)" \
  CW_CHECK_BLOCK_SPEF="$(foreach instance,$(CHECK_TOP_PARTITIONS),$(instance) $(CHECK_SHANK_SPEF))" \
  CW_CHECK_PARTITIONS="$(CHECK_TOP_PARTITIONS)" CW_CHECK_SDC="$(CHECK_TOP_SDC)"
check_env_limits = CW_CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) CW_CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
  CW_CHECK_PARTITION_INSERTION=$(CHECK_PARTITION_INSERTION) CW_CHECK_PARTITION_SKEW=$(CHECK_PARTITION_SKEW) \
  CW_CHECK_PARTITION_BINDS=$(CHECK_PARTITION_BINDS) CW_CHECK_SLEW_LIMIT=$(CHECK_SLEW_LIMIT) \
  CW_CHECK_SLEW_TYPICAL=$(CHECK_SLEW_TYPICAL) CW_CHECK_WORST=$(CHECK_WORST)

# SESSIONS
# One sta session for each mode and corner, as sign-off runs them. $(1) check, $(2) level, $(3) script, $(4) modes,
# $(5) corners, $(6) more environment. Leaves the shell's status at 0 for a pass, 1 for a miss and 2 when a session
# could not judge or ended without its verdict.
define check_sessions
@directory=$(CHECK_OUT)/$(check_design_$(2))/$(1); mkdir -p $$directory; status=0; sessions=0; reports=; \
$(foreach corner,$(5),liberty_$(corner)="$(call check_liberty,$(corner))"; name_$(corner)=$(word 1,$(CHECK_CORNER_$(corner)));) \
for corner in $(5); do for mode in $(4); do \
  eval "liberty=\$$liberty_$$corner; name=\$$name_$$corner"; \
  stem=$$directory/$${mode}_$$corner; rm -f $$stem.rpt; \
  $(check_env_$(2)) $(check_env_limits) $(6) CW_CHECK_MODE=$$mode CW_CHECK_CORNER=$$name \
    CW_CHECK_LIBERTY="$$liberty" CW_CHECK_REPORT=$$stem.rpt \
    $(CHECK_STA) $(CHECK_ROOT)/checks/$(3) > $$stem.log 2>&1; code=$$?; \
  if ! tail -n 1 $$stem.rpt 2>/dev/null | grep -q '^\(PASS\|FAIL\) '; then \
    echo "FAIL $(1) $(check_design_$(2)) $$mode $$name: session ended with status $$code and no verdict, see $$stem.log" >> $$stem.rpt; \
    code=2; \
  fi; \
  tail -n 1 $$stem.rpt; reports="$$reports $$stem.rpt"; sessions=$$((sessions + 1)); \
  if [ $$code -gt 1 ]; then status=2; elif [ $$code -eq 1 ] && [ $$status -eq 0 ]; then status=1; fi; \
done; done; \
for report in $$reports; do cat $$report; echo; done > $$directory.rpt; \
if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1) $(check_design_$(2)): $$sessions sessions, report $$directory.rpt"
endef

# CHECKS

.PHONY: check-clock-latency-shank check-clock-slew-shank check-flat-timing-shank check-timing-shank \
        check-clock-latency-top check-clock-slew-top check-flat-timing-top check-timing-top

check-clock-latency-shank check-clock-latency-top: check-clock-latency-%:
	$(call check_sessions,clock_latency,$*,clock_tree.tcl,$(CHECK_LATENCY_MODES),$(CHECK_LATENCY_CORNERS),CW_CHECK_CLOCK=latency); \
	exit $$status

check-clock-slew-shank check-clock-slew-top: check-clock-slew-%:
	$(call check_sessions,clock_slew,$*,clock_tree.tcl,$(CHECK_SLEW_MODES),$(CHECK_SLEW_CORNERS),CW_CHECK_CLOCK=slew); \
	exit $$status

check-flat-timing-shank check-flat-timing-top: check-flat-timing-%:
	$(call check_sessions,flat_timing,$*,flat_timing.tcl,$(CHECK_FLAT_MODES),$(CHECK_FLAT_CORNERS),CW_CHECK_CLOCK="$(CHECK_FLAT_CLOCK)"); \
	exit $$status

# Every check runs, and the target fails if any of them did
check-timing-shank check-timing-top: check-timing-%:
	@failed=0; \
	for check in clock-latency clock-slew flat-timing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check-$* || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# FAILING CASES
# Each must end with status 1 and the named miss, in one mode at the slow corner (the hold floor at the fast
# corner), on the partition's inputs.

CHECK_BAD_OUT = $(CHECK_OUT)/shank_sorter/cases
CHECK_BAD_CLOCK_NET ?= clknet_*leaf*clk_core*
CHECK_BAD_FACTOR ?= 20
CHECK_BAD_PERIOD ?= 6.0

.PHONY: check-clock-tree-bad check-flat-timing-bad check-flat-timing-hold-bad check-timing-bad check-timing-shank-bad

# A clock wire twenty times as long as routed
check-clock-tree-bad: CHECK_BAD_ENV = CW_CHECK_CLOCK="latency slew" CW_CHECK_SPEF=$(CHECK_BAD_OUT)/long_clock_wire.spef
check-clock-tree-bad:
	@mkdir -p $(CHECK_BAD_OUT)
	tclsh $(CHECK_ROOT)/tests/cases/clock_tree_bad/long_clock_wire.tcl \
	  $(subst CORNER,$(word 1,$(CHECK_CORNER_slow)),$(CHECK_SHANK_SPEF)) $(CHECK_BAD_OUT)/long_clock_wire.spef \
	  '$(CHECK_BAD_CLOCK_NET)' $(CHECK_BAD_FACTOR)
	$(call check_sessions,clock_tree_bad,shank,clock_tree.tcl,func,slow,$(CHECK_BAD_ENV)); \
	test $$status -eq 1 && grep -q '^MISS: skew' $$directory.rpt && grep -q '^MISS: .* clock tree pins over' $$directory.rpt

# clk_core's period cut to 6 ns
check-flat-timing-bad: CHECK_BAD_ENV = CW_CHECK_SDC=$(CHECK_BAD_OUT)/short_period.sdc
check-flat-timing-bad:
	@mkdir -p $(CHECK_BAD_OUT)
	tclsh $(CHECK_ROOT)/tests/cases/flat_timing_bad/short_period.tcl \
	  $(CHECK_SHANK_SDC) $(CHECK_BAD_OUT)/short_period.sdc $(CHECK_BAD_PERIOD)
	$(call check_sessions,flat_timing_bad,shank,flat_timing.tcl,func,slow,$(CHECK_BAD_ENV)); \
	test $$status -eq 1 && grep -q '^MISS: setup WNS' $$directory.rpt

# The hold uncertainty raised until the worst hold slack at the fast corner is 0.005 ns, inside the 0.010 ns floor
CHECK_BAD_HOLD_TARGET ?= 0.005
check-flat-timing-hold-bad: CHECK_BAD_ENV = CW_CHECK_SDC=$(CHECK_BAD_OUT)/hold_floor.sdc
check-flat-timing-hold-bad:
	@mkdir -p $(CHECK_BAD_OUT)
	$(call check_sessions,flat_timing_hold_base,shank,flat_timing.tcl,func,fast,); \
	test $$status -eq 0
	tclsh $(CHECK_ROOT)/tests/cases/flat_timing_bad/hold_floor.tcl \
	  $(CHECK_SHANK_SDC) $(CHECK_BAD_OUT)/hold_floor.sdc \
	  $(CHECK_OUT)/shank_sorter/flat_timing_hold_base/func_fast.rpt $(CHECK_BAD_HOLD_TARGET)
	$(call check_sessions,flat_timing_hold_bad,shank,flat_timing.tcl,func,fast,$(CHECK_BAD_ENV)); \
	test $$status -eq 1 && grep -q '^MISS: hold WNS 0\.00[0-9] ns below 0\.010 ns' $$directory.rpt

check-timing-bad: check-clock-tree-bad check-flat-timing-bad check-flat-timing-hold-bad
check-timing-shank-bad: check-timing-bad

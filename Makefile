# clearwing-sorter build and check targets

SIGNOFF   ?= signoff
JOBS      ?= 8
TOP       := clearwing_sorter
PARTITION := shank_sorter

.PHONY: all cases guard-cross lock check-function check-mutants check-early ci signoff clean

all: ci

# STIMULUS AND EXPECTED RESULTS

cases:
	python3 tests/cases/generate.py

# A listed miss, outside the bench of record: it fails until review row S2 is settled.
guard-cross:
	python3 tests/cases/generate.py guard_cross
	sh tb/run_bench.sh guard_cross

# SIGN-OFF, FUNCTION

lock:
	$(SIGNOFF) lock

check-function:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff-ci/$(PARTITION)-function
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff-ci/$(TOP)-function

check-mutants:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only mutants -j $(JOBS) --out build/signoff-ci/$(PARTITION)-mutants
	$(SIGNOFF) run signoff/$(TOP).toml --only mutants -j $(JOBS) --out build/signoff-ci/$(TOP)-mutants

-include flow/flow.mk
-include flow/top.mk
-include checks/checks_layout.mk
-include checks/checks_timing.mk

# EARLY SIGN-OFF
# The partition is judged on its placed database, the top on its synthesized
# netlist with the partition's views written from that placed database.

check-early: place-shank
	$(MAKE) --no-print-directory provisional-views-top
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(SHANK_RESULTS)/3_3_place_gp.odb --out build/signoff-ci/$(PARTITION)-early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff-ci/$(TOP)-early

# CONTINUOUS INTEGRATION
# Every step runs, and the summary line counts them.

CI_STEPS := check-function check-mutants check-four-state check-four-state-bad \
            place-shank check-floorplan-shank check-floorplan-bad-shank \
            check-utilization-shank check-utilization-shank-bad check-early

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -n 40 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Rebuilds both levels to GDS from this checkout, partition first, then runs
# the command at each level and the project's own checks. It takes hours and
# runs outside CI. Every step runs, and the summary line counts the failures.

SIGNOFF_OUT := build/signoff
OWN_CHECKS := check-scan-shank check-scan-top check-four-state \
              check-clock-rule-shank check-clock-rule-top check-utilization-shank \
              check-timing-shank check-timing-top
OWN_CHECKS_BAD := check-scan-shank-bad check-scan-top-bad check-four-state-bad \
                  check-clock-rule-shank-bad check-clock-rule-top-bad \
                  check-utilization-shank-bad check-timing-bad
SIGNOFF_STEPS := build-shank build-top signoff-shank signoff-top $(OWN_CHECKS) $(OWN_CHECKS_BAD)

.PHONY: own-checks own-checks-bad
own-checks: $(OWN_CHECKS)
own-checks-bad: $(OWN_CHECKS_BAD)

.PHONY: build-shank build-top signoff-shank signoff-top handoff

# The partition that is judged, and whose views and GDS the top is built
# on. The ECO round (eco-shank) stops on a routed database read back from
# disk, so it is not part of the build yet.
SHANK_SIGNED = $(SHANK_VARIANT)
SHANK_SIGNED_RESULTS = $(CW_BUILD)/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_SIGNED)

build-shank:
	$(MAKE) --no-print-directory abstract-shank

build-top:
	$(MAKE) --no-print-directory abstract-top SHANK_VARIANT=$(SHANK_SIGNED) CW_SHANK_VIEWS=$(SHANK_SIGNED_RESULTS)

signoff-shank:
	$(SIGNOFF) run signoff/$(PARTITION).toml -D variant=$(SHANK_SIGNED) -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/$(PARTITION)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP).toml -D variant=$(TOP_VARIANT) -D shank=$(SHANK_SIGNED) -j $(JOBS) \
	  --out $(SIGNOFF_OUT)/$(TOP)

signoff:
	@mkdir -p build/signoff-logs
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  case $$step in check-*) variant=SHANK_VARIANT=$(SHANK_SIGNED);; *) variant=;; esac; \
	  if $(MAKE) --no-print-directory $$step $$variant > build/signoff-logs/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	  grep -h -E "^SIGNOFF |: (PASS|FAIL)" build/signoff-logs/$$step.log | tail -n 5; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and constraints of each level

HANDOFF := build/handoff

handoff:
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	cp $(SHANK_SIGNED_RESULTS)/6_final.gds $(HANDOFF)/$(PARTITION)/$(PARTITION).gds
	cp $(SHANK_SIGNED_RESULTS)/$(PARTITION).lef $(SHANK_SIGNED_RESULTS)/$(PARTITION)_*.lib $(HANDOFF)/$(PARTITION)/
	cp $(SIGNOFF_OUT)/$(PARTITION)/layout/final.v $(HANDOFF)/$(PARTITION)/$(PARTITION).v
	cp $(SIGNOFF_OUT)/$(PARTITION)/parasitics/*.spef $(HANDOFF)/$(PARTITION)/
	cp constraints/$(PARTITION).sdc $(HANDOFF)/$(PARTITION)/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(TOP_RESULTS)/$(TOP).lef $(TOP_RESULTS)/$(TOP)_*.lib $(HANDOFF)/$(TOP)/
	cp $(SIGNOFF_OUT)/$(TOP)/layout/final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(SIGNOFF_OUT)/$(TOP)/parasitics/*.spef $(HANDOFF)/$(TOP)/
	cp constraints/$(TOP).sdc $(HANDOFF)/$(TOP)/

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
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench --out build/signoff-ci/$(PARTITION)-function
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out build/signoff-ci/$(TOP)-function

check-mutants:
	$(SIGNOFF) run signoff/$(PARTITION).toml --only mutants -j $(JOBS) --out build/signoff-ci/$(PARTITION)-mutants
	$(SIGNOFF) run signoff/$(TOP).toml --only mutants -j $(JOBS) --out build/signoff-ci/$(TOP)-mutants

-include flow/flow.mk
-include flow/top.mk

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

CI_STEPS := check-function check-mutants place-shank check-floorplan-shank check-floorplan-bad-shank check-early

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

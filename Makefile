# clearwing-sorter build and check targets

SIGNOFF   ?= signoff
JOBS      ?= 8
TOP       := clearwing_sorter
PARTITION := shank_sorter

.PHONY: all cases guard-cross lock check-function check-mutants check-early check-units ci ci-summary signoff clean
.PHONY: check-function-shank check-function-top check-mutants-shank check-mutants-top
.PHONY: check-regression check-regression-bad

all: ci

# STIMULUS AND EXPECTED RESULTS

cases:
	python3 tests/cases/generate.py

# The directed case of review row S2 alone; it is also a run of record.
guard-cross:
	python3 tests/cases/generate.py guard_cross
	sh tb/run_bench.sh guard_cross

# SIGN-OFF, FUNCTION

lock:
	$(SIGNOFF) lock

# One target a level, so that CI can run the levels side by side
LEVEL_shank := $(PARTITION)
LEVEL_top := $(TOP)
FUNCTION_JOBS ?= $(JOBS)
MUTANT_JOBS ?= $(JOBS)

check-function: check-function-shank check-function-top
check-mutants: check-mutants-shank check-mutants-top

check-function-shank check-function-top: check-function-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only lock,design,bench,coverage -j $(FUNCTION_JOBS) \
	  --out build/signoff-ci/$(LEVEL_$*)-function

check-mutants-shank check-mutants-top: check-mutants-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only mutants -j $(MUTANT_JOBS) --out build/signoff-ci/$(LEVEL_$*)-mutants

# LONG REGRESSION
# Runs of the bench at RTL that take more block periods than sign-off's 40 s
# allow. Each entry is a case in tests/cases. A listed miss adds the key of
# its row in signoff/pending and the number of the command it fails at, and
# a run under a listed key that fails anywhere else fails.

REGRESSION_RUNS := long_slips long_worst_block long_unpaired_block long_round_limit:s2-round-limit:2025 long_unscanned \
                   long_smp_restart long_shank_reenable long_guard_every_template long_guard_every_template_2 \
                   long_smp_reset_rounds long_smp_reset_queued long_shank_disable_rounds long_unchanged_subtract
REGRESSION_BUILD := build/regression
REGRESSION_JOBS ?= 3
REGRESSION_BENCH := $(REGRESSION_BUILD)/obj/Vclearwing_tb

$(REGRESSION_BENCH): $(wildcard rtl/*/*.v) tb/clearwing_tb.sv tb/run_bench.sh
	BENCH_BUILD=$(REGRESSION_BUILD) BENCH_BUILD_ONLY=1 sh tb/run_bench.sh

check-regression: $(REGRESSION_BENCH)
	sh tb/run_regression.sh $@ $(REGRESSION_BUILD) . $(REGRESSION_JOBS) $(REGRESSION_RUNS)

# The first checked event of long_worst_block one amplitude step off; the
# run must fail there, and under a key that no row lists.
REGRESSION_BAD := $(REGRESSION_BUILD)/bad
check-regression-bad: $(REGRESSION_BENCH)
	rm -rf $(REGRESSION_BAD)
	python3 tests/cases/regression_bad/make_bad_case.py $(REGRESSION_BAD) long_worst_block
	REGRESSION_LOGS=$(abspath $(REGRESSION_BAD))/log \
	  sh tb/run_regression.sh $@ $(REGRESSION_BUILD) $(REGRESSION_BAD) 1 long_worst_block:wrong-expected-file \
	  > $(REGRESSION_BAD)/run.log 2>&1; status=$$?; cat $(REGRESSION_BAD)/run.log; \
	if [ $$status -eq 1 ] && grep -q "^$@: long_worst_block failed," $(REGRESSION_BAD)/run.log \
	    && grep -q "^BENCH FAIL long_worst_block: unexpected event" $(REGRESSION_BAD)/log/long_worst_block.log; then \
	  echo "$@: PASS, the regression failed on the wrong expected file"; \
	else \
	  echo "$@: FAIL, the regression returned $$status on the wrong expected file"; exit 1; \
	fi

# UNIT BENCHES
# Each tb/unit/NAME/run.sh exits non-zero on a failure and prints the line
# UNIT PASS NAME when it passes. A run without that line fails, and so does a
# checkout with no bench at all.

check-units:
	@benches=$$(ls tb/unit/*/run.sh 2>/dev/null); \
	if [ -z "$$benches" ]; then echo "check-units: FAIL, no unit bench found (tb/unit/*/run.sh)"; exit 1; fi; \
	passed=0; failed=0; \
	for bench in $$benches; do \
	  name=$$(basename $$(dirname $$bench)); start=$$(date +%s); \
	  output=$$(bash $$bench 2>&1); status=$$?; \
	  printf '%s\n' "$$output"; \
	  if [ $$status -eq 0 ] && printf '%s\n' "$$output" | grep -qx "UNIT PASS $$name"; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict="FAIL, exit status $$status"; \
	    [ $$status -eq 0 ] && verdict="FAIL, no line UNIT PASS $$name"; \
	  fi; \
	  echo "check-units: $$name $$verdict, $$(($$(date +%s) - start)) s"; \
	done; \
	echo "check-units: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include checks/checks_layout.mk
-include checks/checks_timing.mk

# EARLY SIGN-OFF
# The partition is judged on its placed database, the top on its synthesized
# netlist with the partition's views written from that placed database.

check-early: place-shank
	$(MAKE) --no-print-directory provisional-views-top
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(SHANK_RESULTS)/3_3_place_gp.odb -j $(JOBS) \
	  --out build/signoff-ci/$(PARTITION)-early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) \
	  --out build/signoff-ci/$(TOP)-early

# CONTINUOUS INTEGRATION
# Two groups share the machine's 15 cores. The first holds the 8 threads that
# the partition's flow is pinned to; after early sign-off it hands them to the
# function runs of both levels (3 each) and to the short checks (2), and the
# long regression (3) takes the function runs' threads when they end. The
# second runs the mutants at 7, top first because it takes longest.

CI_OUT := build/ci
CI_LAYOUT := place-shank check-floorplan-shank check-floorplan-bad-shank \
             check-utilization-shank check-utilization-shank-bad check-early
CI_FUNCTION := check-function-shank check-function-top
CI_SHORT := check-four-state check-four-state-bad check-units
CI_REGRESSION := check-regression check-regression-bad
CI_MUTANTS := check-mutants-top check-mutants-shank
CI_STEPS := $(CI_LAYOUT) $(CI_FUNCTION) $(CI_SHORT) $(CI_REGRESSION) $(CI_MUTANTS)

# Each step writes its log and a .result line (verdict, seconds) in build/ci
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT); date +%s > $(CI_OUT)/started
	@run() { \
	  for step; do \
	    start=$$(date +%s); echo "ci: $$step started"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	    if [ $$verdict = passed ] && grep -q "^$$step: LISTED MISS," $(CI_OUT)/$$step.log; then verdict=listed-miss; fi; \
	    if [ $$verdict = passed ] && grep -qE "^SIGNOFF (OPEN|PARTIAL) .*; open: " $(CI_OUT)/$$step.log; then verdict=listed-miss; fi; \
	    seconds=$$(($$(date +%s) - start)); \
	    echo "$$verdict $$seconds" > $(CI_OUT)/$$step.result; \
	    echo "ci: $$step $$verdict, $$((seconds / 60)) min $$((seconds % 60)) s"; \
	  done; \
	}; \
	export FUNCTION_JOBS=3 MUTANT_JOBS=7; \
	{ run $(CI_LAYOUT); \
	  { for step in $(CI_FUNCTION); do run $$step & done; wait; run $(CI_REGRESSION); } & \
	  run $(CI_SHORT); wait; } & \
	run $(CI_MUTANTS) & \
	wait
	@$(MAKE) --no-print-directory ci-summary

# A step without a .result line did not finish, and counts as failed
ci-summary:
	@passed=0; listed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  verdict="did not finish"; seconds=0; \
	  if [ -f $(CI_OUT)/$$step.result ]; then read verdict seconds < $(CI_OUT)/$$step.result; fi; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); continue; fi; \
	  if [ "$$verdict" = listed-miss ]; then listed=$$((listed + 1)); continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "ci: $$step $$verdict, last lines of $(CI_OUT)/$$step.log:"; \
	  tail -n 40 $(CI_OUT)/$$step.log 2>/dev/null | sed 's/^/    /'; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_OUT)/$$step.result ]; then read verdict seconds < $(CI_OUT)/$$step.result; \
	  else verdict="did not finish"; seconds=0; fi; \
	  [ "$$verdict" = listed-miss ] && verdict="listed miss"; \
	  printf '  %-30s %-11s %3d min %2d s\n' $$step "$$verdict" $$((seconds / 60)) $$((seconds % 60)); \
	done; \
	total=$$(($$(date +%s) - $$(cat $(CI_OUT)/started))); \
	echo "ci: $$passed passed, $$listed listed misses (signoff/pending), $$failed failed in $$((total / 60)) min $$((total % 60)) s"; \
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
SIGNOFF_STEPS := build-shank build-top signoff-shank signoff-top $(OWN_CHECKS) $(OWN_CHECKS_BAD) \
                 check-regression check-regression-bad

.PHONY: own-checks own-checks-bad
own-checks: $(OWN_CHECKS)
own-checks-bad: $(OWN_CHECKS_BAD)

.PHONY: build-shank build-top signoff-shank signoff-top

# The partition that is judged, and whose views and GDS the top is built
# on. The ECO round (eco-shank) has not yet left a routed database clean
# (signoff/pending, eco-round), so it is not part of the build.
SHANK_SIGNED = $(SHANK_VARIANT)
SHANK_SIGNED_RESULTS = $(CW_BUILD)/flow/shank_sorter/results/ihp-sg13g2/shank_sorter/$(SHANK_SIGNED)

build-shank:
	$(MAKE) --no-print-directory abstract-shank

build-top:
	$(MAKE) --no-print-directory abstract-top SHANK_VARIANT=$(SHANK_SIGNED) CW_SHANK_VIEWS=$(SHANK_SIGNED_RESULTS)

# The full sign-off renews runs/signoff.csv (RECORD= leaves it as it is)
RECORD ?= --record
JOBS_SHANK_SIGNOFF ?= $(JOBS)
signoff-shank:
	$(SIGNOFF) run signoff/$(PARTITION).toml -D variant=$(SHANK_SIGNED) -j $(JOBS_SHANK_SIGNOFF) $(RECORD) \
	  --out $(SIGNOFF_OUT)/$(PARTITION)

JOBS_TOP_SIGNOFF ?= $(JOBS)
signoff-top:
	$(SIGNOFF) run signoff/$(TOP).toml -D variant=$(TOP_VARIANT) -D shank=$(SHANK_SIGNED) -j $(JOBS_TOP_SIGNOFF) $(RECORD) \
	  --out $(SIGNOFF_OUT)/$(TOP)

# signoff returns 0 for SIGNOFF OPEN, and for SIGNOFF PARTIAL under --only,
# where every failing item is listed in signoff/pending ('open: ...'), so a
# step whose log says so counts as a listed miss (make ci does the same).
#
# Independent steps run side by side within the machine's 15 cores. Each
# run below gives its threads first, and the step gets them as the flow's
# NUM_CORES, signoff's -j and the own checks' CHECK_THREADS. The flow runs
# keep the 8 threads that their placement is reproduced with.
#
#   8 threads                           7 threads
#   build-shank                         four-state checks (1), long
#                                       regression and its failing input (3)
#   build-top, then the clock rule      signoff-shank, then the partition's
#   and utilization checks (1, 1, 1)    timing (4) and scan flush (3) checks
#   signoff-top
#   top timing (7), top scan flush (4) and its failing input (4)
#
# The four-state runs and the long regression read only the RTL. The top's
# sign-off waits for the partition's, since its levels check reads the
# partition's passing run and its DRC and LVS then take the partitions as
# black boxes. The scan flush and timing checks read the netlists and
# parasitics of the sign-off runs, so they wait for them. The top's checks also wait for the partition's,
# so that they can take every core. Each step's log is in build/signoff-logs.
signoff:
	@mkdir -p build/signoff-logs; rm -f build/signoff-logs/*.result; date +%s > build/signoff-logs/started
	@run() { \
	  threads=$$1; shift; \
	  for step; do \
	    echo "signoff: $$step started"; start=$$(date +%s); \
	    case $$step in check-*) variant=SHANK_VARIANT=$(SHANK_SIGNED);; *) variant=;; esac; \
	    if $(MAKE) --no-print-directory $$step $$variant NUM_CORES=$$threads JOBS_SHANK_SIGNOFF=$$threads \
	        JOBS_TOP_SIGNOFF=$$threads CHECK_THREADS=$$threads > build/signoff-logs/$$step.log 2>&1; \
	    then verdict=passed; else verdict=FAILED; fi; \
	    if [ $$verdict = passed ] && grep -q "^$$step: LISTED MISS," build/signoff-logs/$$step.log; then verdict=listed-miss; fi; \
	    if [ $$verdict = passed ] && grep -qE "^SIGNOFF (OPEN|PARTIAL) .*; open: " build/signoff-logs/$$step.log; then verdict=listed-miss; fi; \
	    echo "$$verdict $$(($$(date +%s) - start))" > build/signoff-logs/$$step.result; \
	    report=$$(echo "signoff: $$step $$verdict"; grep -h -E "^SIGNOFF |: (PASS|FAIL)" build/signoff-logs/$$step.log | tail -n 5); \
	    echo "$$report"; \
	    [ $$verdict = passed ] || [ $$step != build-shank ] || return 1; \
	  done; \
	}; \
	run 1 check-four-state check-four-state-bad & \
	run 3 check-regression check-regression-bad & \
	if run 8 build-shank; then \
	  wait; \
	  run 7 signoff-shank & partition=$$!; \
	  { run 8 build-top; \
	    run 1 check-clock-rule-shank check-clock-rule-shank-bad & \
	    run 1 check-clock-rule-top check-clock-rule-top-bad & \
	    run 1 check-utilization-shank check-utilization-shank-bad & \
	    wait; } & top=$$!; \
	  wait $$partition; \
	  { run 4 check-timing-shank check-timing-bad & \
	    run 3 check-scan-shank check-scan-shank-bad & \
	    wait; } & checks=$$!; \
	  wait $$top; \
	  run 8 signoff-top; \
	  wait $$checks; \
	  run 7 check-timing-top & run 4 check-scan-top & run 4 check-scan-top-bad & \
	  wait; \
	fi; \
	wait; \
	passed=0; listed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  verdict="did not run"; seconds=0; \
	  if [ -f build/signoff-logs/$$step.result ]; then read verdict seconds < build/signoff-logs/$$step.result; fi; \
	  case "$$verdict" in \
	    passed) passed=$$((passed + 1));; \
	    listed-miss) listed=$$((listed + 1)); verdict="listed miss";; \
	    *) failed=$$((failed + 1));; \
	  esac; \
	  printf '  %-30s %-11s %4d min\n' $$step "$$verdict" $$((seconds / 60)); \
	done; \
	echo "signoff: $$passed passed, $$listed listed misses (signoff/pending), $$failed failed in $$((($$(date +%s) - $$(cat build/signoff-logs/started)) / 60)) min"; \
	test $$failed -eq 0

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/demod_lane.toml
JOBS    ?= 8

.PHONY: test model-test unit-test mutant-bench function function-bench function-mutants eco1-function eco2-function compact-function eco1-unit signoff capture-before clean

# continuous integration
# The parts run in lanes side by side, each part with its own log, time and exit status in build/ci.
# A lane runs its parts in turn and to the end, so one failure hides no other, and test fails when
# any part failed. The patched copy and the macro views are made once before the lanes start and
# their stamps are then held with -o, because two makes that rewrite one stamp at the same time
# collide.
# The comments give each lane's threads as measured. The sign-off command reserves up to four cores
# for each bench build, but a build is one compiler process, so it needs -j 8 for two builds at once.
CI_OUT   := build/ci
CI_LANES := mutants function flow bench eco grade eco3 respin

# one bench build, then the mutant runs on four threads
CI_LANE_mutants  := function-mutants
CI_KNOBS_mutants := JOBS=4

# two bench builds, then their runs on up to eight threads for about half a minute
CI_LANE_function  := function-bench eco1-unit
CI_KNOBS_function := JOBS=8

# the base through global placement on four threads, then ECO 1's mutant cases, whose four bench
# builds run at once on one thread each
CI_LANE_flow  := place check-floorplan early eqcheck eco1-mutant-bench
CI_KNOBS_flow := FLOW_NUM_CORES=4 EARLY_JOBS=4

# one or two threads, then the base's mutant cases as above
CI_LANE_bench  := unit-test mutant-bench
CI_KNOBS_bench :=

# the compact derivative through global placement on four threads, then the patched RTL's one bench
# run, for ECO 1, ECO 2 and the compact derivative (one build, runs on two threads)
CI_LANE_eco  := compact-place compact-check-floorplan compact-pins compact-early compact-eqcheck model-test eco2-function \
                compact-function eco1-function
CI_KNOBS_eco := FLOW_NUM_CORES=4 EARLY_JOBS=4 JOBS=2

# the 85 MHz grade through global placement on four threads, then its own bench run at its period
CI_LANE_grade  := 85mhz-place 85mhz-check-floorplan 85mhz-pins 85mhz-early 85mhz-eqcheck 85mhz-function
CI_KNOBS_grade := FLOW_NUM_CORES=4 EARLY_JOBS=4 JOBS=2

# ECO 3's synthesis and its equivalence to the patched RTL, then its one bench run at the grade's
# period (one build, runs on two threads)
CI_LANE_eco3  := eco3-eqcheck eco3-function
CI_KNOBS_eco3 := FLOW_NUM_CORES=4 JOBS=2

# the respin through global placement on four threads, the equivalence of its synthesis and of its
# placed netlist, the unit benches on its patched copy (one of which reads the ID), the reset bench
# on release 1.7's reset, which must fail, then its own bench run at the grade's period
CI_LANE_respin  := respin-place respin-check-floorplan respin-pins respin-early respin-synth-eqcheck respin-eqcheck respin-unit \
                   respin-reset-before \
                   respin-function
CI_KNOBS_respin := FLOW_NUM_CORES=4 EARLY_JOBS=4 JOBS=2

# lanes at a time: 1 runs them one after another, to time each part alone
CI_LANE_JOBS = $(words $(CI_LANES))

CI_PARTS = $(foreach lane,$(CI_LANES),$(addsuffix :$(lane),$(CI_LANE_$(lane))))

test:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory eco1-tree 85mhz-tree eco3-tree respin-tree kit > $(CI_OUT)/prepare.log 2>&1 || { tail -20 $(CI_OUT)/prepare.log; exit 1; }
	@$(MAKE) --no-print-directory -j $(CI_LANE_JOBS) $(addprefix ci-lane-,$(CI_LANES))
	@failed=0; \
	printf '%-24s %-9s %-8s %7s %7s\n' part lane verdict wall/s cpu/s; \
	for entry in $(CI_PARTS); do \
	  part=$${entry%:*}; rc=$$(cat $(CI_OUT)/$$part.rc 2>/dev/null || echo none); \
	  read wall user system < $(CI_OUT)/$$part.time || wall=0; \
	  if [ "$$rc" = 0 ]; then verdict=pass; else verdict="FAIL($$rc)"; failed=$$((failed + 1)); fi; \
	  printf '%-24s %-9s %-8s %7.0f %7.0f\n' $$part $${entry#*:} $$verdict $$wall $$(awk "BEGIN { print $${user:-0} + $${system:-0} }"); \
	done; \
	for entry in $(CI_PARTS); do \
	  part=$${entry%:*}; [ "$$(cat $(CI_OUT)/$$part.rc 2>/dev/null)" = 0 ] && continue; \
	  echo "$$part failed; the end of $(CI_OUT)/$$part.log:"; tail -25 $(CI_OUT)/$$part.log; \
	done; \
	if [ $$failed -gt 0 ]; then echo "test: $$failed of $(words $(CI_PARTS)) parts failed"; exit 1; fi; \
	echo "test: all $(words $(CI_PARTS)) parts passed"

ci-lane-%:
	@for part in $(CI_LANE_$*); do \
	  TIMEFORMAT='%R %U %S'; \
	  { time $(MAKE) --no-print-directory -j1 -o $(STAMPS)/eco1-tree.sha -o $(STAMPS)/85mhz-tree.sha -o $(STAMPS)/eco3-tree.sha -o $(STAMPS)/respin-tree.sha -o $(STAMPS)/kit.sha $(CI_KNOBS_$*) $$part \
	      > $(CI_OUT)/$$part.log 2>&1; } 2> $(CI_OUT)/$$part.time; \
	  rc=$$?; echo $$rc > $(CI_OUT)/$$part.rc; \
	  printf '%-5s %-24s %5.0f s  (lane $*)\n' $$([ $$rc = 0 ] && echo pass || echo FAIL) $$part $$(cut -d' ' -f1 $(CI_OUT)/$$part.time); \
	done

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

unit-test:
	bash tests/unit/run_all.sh

# the survivors of the sign-off's mutant runs, each on a patched copy with the RTL's assertions
mutant-bench:
	bash tb/mutant_proofs/bench_mutants.sh

# the base's function checks, in two runs that CI places side by side
function: function-bench function-mutants

function-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/function -j $(JOBS)

function-mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/function_mutants -j $(JOBS)

# the ECO of release 1.3 on its patched copy of the RTL and bench
ECO_CONFIG := signoff/demod_lane_eco1.toml
eco1-function: eco1-tree
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_function -j $(JOBS)

# ECO 2 (release 1.4) and the compact derivative (release 1.5) carry ECO 1's RTL and bench, which
# eco1-function runs, so only their own configurations are checked here
ECO2_CONFIG := signoff/demod_lane_eco2.toml
eco2-function: eco1-tree
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design --out build/signoff/eco2_function -j $(JOBS)

compact-function: eco1-tree
	$(SIGNOFF) run $(CMP_CONFIG) --only lock,design --out build/signoff/compact_function -j $(JOBS)

include tools/flow.mk
include tools/route.mk
include tools/views.mk
include tools/eco1.mk
include tools/eco2.mk
include tools/compact.mk
include tools/grade.mk
include tools/eco3.mk
include tools/respin.mk
include tools/ci.mk

# release: the layout of release 1.2, ECO 1 (release 1.3) on it and ECO 2 (release 1.4) on that,
# the hand-off views and pictures from ECO 2, ECO 2's sign-off with its record, and the project's
# measurements on each layout at each corner's own parasitics. Releases 1.2 and 1.3 miss the lane
# tree's shift insertion at ss by that measure, so their measurements must fail on exactly that
# check and pass every other. Beside them the compact derivative (release 1.5) is laid out from
# ECO 1's netlist, with its views, pictures, sign-off and record, and its measurements, and so is
# the 85 MHz grade (release 1.6) from its own synthesis, ECO 3 (release 1.7) on the grade's routed
# database and the respin (release 1.8) from its own synthesis.
# The layouts and views are built first. The sign-offs then run in three lanes, the respin's alone
# in one, and the measurements in a fourth, each step with its own log and exit status in
# build/release, and every step runs to the end; the target fails if any failed. A sign-off step
# takes no prerequisite, so that no two lanes rewrite one stamp at once.
SIGNOFF_ECO2_OUT    := build/signoff/demod_lane_eco2
SIGNOFF_COMPACT_OUT := build/signoff/demod_lane_compact
SIGNOFF_GRADE_OUT   := build/signoff/demod_lane_85mhz
SIGNOFF_ECO3_OUT    := build/signoff/demod_lane_eco3
SIGNOFF_RESPIN_OUT  := build/signoff/demod_lane_respin
RELEASE_OUT         := build/release
RELEASE_JOBS        ?= 4
RELEASE_LANES       := first second third measures
RELEASE_LANE_first    := signoff-eco2 signoff-85mhz
RELEASE_LANE_second   := signoff-compact signoff-eco3
RELEASE_LANE_third    := signoff-respin
RELEASE_LANE_measures := measure-respin check-views-respin respin-pins measure-eco2 measure-before capture-before \
                         measure-compact check-views-compact compact-pins measure-85mhz check-views-85mhz 85mhz-pins \
                         measure-eco3 check-views-eco3 eco3-pins
RELEASE_STEPS = $(foreach lane,$(RELEASE_LANES),$(RELEASE_LANE_$(lane)))

signoff: final eco1-final eco2-final views eco2-image compact-final views-compact compact-image \
         85mhz-final views-85mhz 85mhz-image eco3-final views-eco3 eco3-image respin-final views-respin respin-image
	@rm -rf $(RELEASE_OUT) && mkdir -p $(RELEASE_OUT)
	@$(MAKE) --no-print-directory -j $(words $(RELEASE_LANES)) $(addprefix release-lane-,$(RELEASE_LANES))
	@failed=0; \
	for step in $(RELEASE_STEPS); do \
	  rc=$$(cat $(RELEASE_OUT)/$$step.rc 2>/dev/null || echo none); \
	  printf '%-22s %s\n' $$step $$([ "$$rc" = 0 ] && echo pass || echo "FAIL($$rc)"); \
	  [ "$$rc" = 0 ] || failed=$$((failed + 1)); \
	done; \
	for step in $(filter signoff-%,$(RELEASE_STEPS)); do tail -1 $(RELEASE_OUT)/$$step.log; done; \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $(words $(RELEASE_STEPS)) steps failed"; exit 1; fi

release-lane-%:
	@for step in $(RELEASE_LANE_$*); do \
	  $(MAKE) --no-print-directory $$step > $(RELEASE_OUT)/$$step.log 2>&1; rc=$$?; echo $$rc > $(RELEASE_OUT)/$$step.rc; \
	  printf '%-5s %-22s %s\n' $$([ $$rc = 0 ] && echo pass || echo FAIL) $$step "$$(date -u +%H:%M)"; \
	done

.PHONY: signoff-eco2 signoff-compact signoff-85mhz signoff-eco3 signoff-respin
signoff-eco2:
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(RELEASE_JOBS) --record --out $(SIGNOFF_ECO2_OUT)

signoff-compact:
	$(SIGNOFF) run $(CMP_CONFIG) -j $(RELEASE_JOBS) --record --out $(SIGNOFF_COMPACT_OUT)

signoff-85mhz:
	$(SIGNOFF) run $(GR_CONFIG) -j $(RELEASE_JOBS) --record --out $(SIGNOFF_GRADE_OUT)

signoff-eco3:
	$(SIGNOFF) run $(E3_CONFIG) -j $(RELEASE_JOBS) --record --out $(SIGNOFF_ECO3_OUT)

signoff-respin:
	$(SIGNOFF) run $(RS_CONFIG) -j $(RELEASE_JOBS) --record --out $(SIGNOFF_RESPIN_OUT)

include measure.mk

# releases 1.2 and 1.3 at their corners' own parasitics: the lane tree's shift insertion at ss is
# over its limit there, and that must be the one check that fails (exit 1, a verdict); any other
# failure, or none, fails this target
.PHONY: measure-before
measure-before:
	@status=0; \
	for target in measure measure-eco1; do \
	  out=build/$$(echo $$target | tr - _); rm -f $$out/*.rc $$out/*.log; \
	  $(MAKE) --no-print-directory $$target > $$out.log 2>&1; \
	  grep -E '^[a-z_0-9]+ +|^measure:' $$out.log; \
	  failed=$$(for rc in $$out/*.rc; do [ "$$(cat $$rc)" = 0 ] || echo "$$(basename $$rc .rc)=$$(cat $$rc)"; done | tr '\n' ' '); \
	  if [ "$$failed" = "clock_report_shift_ss=1 " ]; then \
	    echo "measure-before: $$target fails on the lane tree's shift insertion at ss alone, as expected"; \
	  else \
	    echo "measure-before: FAIL, $$target failed '$$failed', expected clock_report_shift_ss=1 alone"; status=1; \
	  fi; \
	done; exit $$status

# the capture test on release 1.2, whose gates are held open in capture, must find none of the
# gate faults (exit 1); any other outcome fails
capture-before:
	@mkdir -p build/measure
	$(PYTHON) scripts/scan_flush.py $(RESULTS)/6_final.v --capture --jobs 3 --work build/measure/capture_before \
	  > build/measure/capture_before.log 2>&1; status=$$?; tail -8 build/measure/capture_before.log; \
	if [ $$status = 1 ]; then echo "capture-before: release 1.2 shows none of its gate faults in capture"; \
	else echo "capture-before: FAIL (exit $$status, expected 1)"; exit 1; fi

clean:
	rm -rf build/flow build/demod_lane build/demod_lane_eco1 build/demod_lane_eco2 build/eco1 build/views build/parasitics build/signoff build/measure build/measure_eco1 build/unit build/measure_eco2 build/measure_compact build/views_compact build/demod_lane_compact build/85mhz build/measure_85mhz build/views_85mhz build/demod_lane_85mhz build/eco3 build/measure_eco3 build/views_eco3 build/demod_lane_eco3 build/respin build/measure_respin build/views_respin build/demod_lane_respin build/release

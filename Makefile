SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/demod_lane.toml
JOBS    ?= 8

.PHONY: test model-test unit-test mutant-bench function eco1-function eco2-function eco1-unit signoff capture-before clean

# continuous integration
test: model-test unit-test mutant-bench function eco1-function eco2-function eco1-unit eco1-mutant-bench ci-flow

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

unit-test:
	bash tests/unit/run_all.sh

# the survivors of the sign-off's mutant runs, each on a patched copy with the RTL's assertions
mutant-bench:
	bash tb/mutant_proofs/bench_mutants.sh

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(JOBS)

# the ECO of release 1.3 on its patched copy of the RTL and bench
ECO_CONFIG := signoff/demod_lane_eco1.toml
eco1-function: eco1-tree
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_function -j $(JOBS)

# the ECO of release 1.4 changes layout only, so its checks run on ECO 1's patched copy
ECO2_CONFIG := signoff/demod_lane_eco2.toml
eco2-function: eco1-tree
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_function -j $(JOBS)

include tools/flow.mk
include tools/route.mk
include tools/views.mk
include tools/eco1.mk
include tools/eco2.mk

# release: the layout of release 1.2, ECO 1 (release 1.3) on it and ECO 2 (release 1.4) on that,
# the hand-off views and pictures from ECO 2, ECO 2's sign-off with its record, and the project's
# measurements on each layout at each corner's own parasitics. Releases 1.2 and 1.3 miss the lane
# tree's shift insertion at ss by that measure, so their measurements must fail on exactly that
# check and pass every other. Every step runs to the end, and the target fails if any fails.
SIGNOFF_ECO2_OUT := build/signoff/demod_lane_eco2
signoff: final eco1-final eco2-final views eco2-image
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(JOBS) --record --out $(SIGNOFF_ECO2_OUT) | tee build/signoff_eco2.log; \
	status=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory measure-eco2 || status=1; \
	$(MAKE) --no-print-directory measure-before || status=1; \
	$(MAKE) --no-print-directory capture-before || status=1; \
	exit $$status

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
	rm -rf build/flow build/demod_lane build/demod_lane_eco1 build/demod_lane_eco2 build/eco1 build/views build/parasitics build/signoff build/measure build/measure_eco1 build/unit

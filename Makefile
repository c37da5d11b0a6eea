SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/demod_lane.toml
JOBS    ?= 8

.PHONY: test model-test unit-test mutant-bench function eco1-function eco1-unit signoff measure measure-eco1 capture-before clean

# continuous integration
test: model-test unit-test mutant-bench function eco1-function eco1-unit eco1-mutant-bench ci-flow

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

include tools/flow.mk
include tools/route.mk
include tools/views.mk
include tools/eco1.mk

# release: the layout of release 1.2 and the ECO of release 1.3 on it, the hand-off views (from the
# ECO), the sign-off of both with their records, and the project's measurements on each. Every
# step runs to the end, and the target fails if any fails.
SIGNOFF_OUT := build/signoff/demod_lane
SIGNOFF_ECO_OUT := build/signoff/demod_lane_eco1
signoff: final eco1-final views eco1-image
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out $(SIGNOFF_OUT) | tee build/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --record --out $(SIGNOFF_ECO_OUT) | tee build/signoff_eco1.log; \
	[ $${PIPESTATUS[0]} = 0 ] || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory measure-eco1 || status=1; \
	$(MAKE) --no-print-directory capture-before || status=1; \
	exit $$status

measure:
	RESULTS=$(RESULTS) SPEF=$(RESULTS)/6_final.spef OUT=build/measure JOBS=3 bash scripts/measure.sh

# the ECO keeps the base's floorplan, so utilisation is read there
measure-eco1:
	RESULTS=$(ECO_RESULTS) FLOORPLAN=$(RESULTS)/2_floorplan.def SPEF=$(ECO_RESULTS)/6_final.spef \
	  OUT=build/measure_eco1 JOBS=3 CAPTURE=1 bash scripts/measure.sh

# the capture test on release 1.2, whose gates are held open in capture, must find none of the
# gate faults (exit 1); any other outcome fails
capture-before:
	@mkdir -p build/measure
	$(PYTHON) scripts/scan_flush.py $(RESULTS)/6_final.v --capture --jobs 3 --work build/measure/capture_before \
	  > build/measure/capture_before.log 2>&1; status=$$?; tail -8 build/measure/capture_before.log; \
	if [ $$status = 1 ]; then echo "capture-before: release 1.2 shows none of its gate faults in capture"; \
	else echo "capture-before: FAIL (exit $$status, expected 1)"; exit 1; fi

clean:
	rm -rf build/flow build/demod_lane build/demod_lane_eco1 build/eco1 build/views build/signoff build/measure build/measure_eco1 build/unit

SHELL   := /bin/bash
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/demod_lane.toml
JOBS    ?= 8

.PHONY: test model-test unit-test mutant-bench function signoff measure clean

# continuous integration
test: model-test unit-test mutant-bench function ci-flow

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

unit-test:
	bash tests/unit/run_all.sh

# the survivors of the sign-off's mutant runs, each on a patched copy with the RTL's assertions
mutant-bench:
	bash tb/mutant_proofs/bench_mutants.sh

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(JOBS)

include tools/flow.mk
include tools/route.mk
include tools/views.mk

# release: layout, views, sign-off with its record, and the project's measurements; both checks
# run to the end, and the target fails if either fails
SIGNOFF_OUT := build/signoff/demod_lane
signoff: final views
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out $(SIGNOFF_OUT) | tee build/signoff.log; \
	status=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory measure || status=1; \
	exit $$status

measure:
	RESULTS=$(RESULTS) SPEF=$(RESULTS)/6_final.spef OUT=build/measure JOBS=3 bash scripts/measure.sh

clean:
	rm -rf build/flow build/demod_lane build/views build/signoff build/measure build/unit

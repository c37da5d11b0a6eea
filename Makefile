# Snezka-DEMOD lane: build, test and sign-off entry points.
#
#   make test      what CI runs: model tests, unit benches, the function sign-off
#                  (lock, design, bench, mutants), the flow through global placement with its
#                  early sign-off and floorplan check, and equivalence of that netlist to the RTL
#   make signoff   the whole flow from a clean checkout to GDS, the full sign-off and the
#                  project's own measurement scripts
#   make views     the hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC

PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/demod_lane.toml
JOBS    ?= 8

.PHONY: test model-test unit-test function signoff views clean

test: model-test unit-test function ci-flow

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

unit-test:
	bash tests/unit/run_all.sh

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

include tools/flow.mk
include tools/route.mk
include tools/views.mk

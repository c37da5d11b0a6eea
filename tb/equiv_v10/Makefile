EV_BASE ?= 9e23db1
PYTHON  ?= /usr/bin/python3

.DEFAULT_GOAL := equiv-v10

include tools/flow.mk
include tools/equiv_v10.mk

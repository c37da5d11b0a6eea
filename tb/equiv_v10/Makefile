# Equivalence of the synthesized netlist against the v1.0 RTL, in function (scan_en and test_mode held
# at 0, scan_out off both designs). Run from the project's root:
#
#   make -f tb/equiv_v10/Makefile              every proof, then the verdicts
#
# The v1.1 gates stop the clocks of the idle SRAM ports, so the whole netlist must differ from v1.0
# at those macro clock pins and nowhere else (design). With each of those pins moved back to its
# gate's clock in a copy of the netlist, every other port and macro pin must be equal (pins). Both
# take as golden the v1.0 RTL with the v1.1 soft FIFO in place of its own, so that the FIFO's
# renamed word registers pair by name. The soft FIFO, whose words are clocked by gates, is proved
# alone against v1.0 (fifo) and against its own RTL (fifo_rtl), which together carry the step from
# the v1.0 FIFO to the v1.1 one, and a copy whose word gates all open on every write must differ
# (fifo_control).

EV_BASE ?= 9e23db1
PYTHON  ?= /usr/bin/python3

.DEFAULT_GOAL := equiv-v10

include tools/flow.mk
include tools/equiv_v10.mk

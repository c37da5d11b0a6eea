# Equivalence of release 1.3's ECO netlist against release 1.2's RTL in func (scan_en and
# test_mode held at 0, scan_out taken off both), at every port and macro pin, with the kit's clock
# gates standing for the enables that they carry. The proof is in two steps, because the whole
# design against release 1.2's RTL stopped undecided after an hour with no difference found (the
# FIFO's 2,048 word registers change their logic):
#   fifo: release 1.2's soft FIFO RTL against a netlist of the ECO's soft FIFO, alone
#   func: release 1.2's RTL with the ECO's soft FIFO in place of its own (the step above) against
#         the ECO's synthesized netlist; the observation flops load nothing that a port or macro
#         pin reads, and the test enable is 0 in func either way
# A control job holds the same netlist against release 1.0's RTL (with release 1.2's soft FIFO),
# which differs at the seven gated macro clock pins, and must end in a difference.
EV_BASE ?= 9e23db1
PYTHON  ?= /usr/bin/python3

.DEFAULT_GOAL := equiv-eco1

include tools/flow.mk
include tools/route.mk
include tools/equiv_v10.mk
include tools/eco1.mk

# release 1.2's RTL is the project's locked rtl/
$(EV)/v12/ref.v: $(wildcard $(CURDIR)/rtl/*.sv) | $(MACRO_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(CURDIR)/rtl/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# the ECO's synthesized netlist (the sign-off's files.synth) without scan_out
$(EV)/eco1_net/demod_lane.v: $(ECO_SYN)/demod_lane.v
	@mkdir -p $(@D)
	sed -e 's/ scan_in, scan_out);$$/ scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' $< > $@
	@grep -q '^  wire \[15:0\] scan_out;' $@ && ! grep -q 'scan_in, scan_out);' $@
	rm -rf $(@D)/stages && cp -r $(ECO_SYN)/stages $(@D)/stages

# release 1.2's RTL with the ECO's soft FIFO
$(EV)/v12f/ref.v: $(wildcard $(CURDIR)/rtl/*.sv) $(ECO_BUILD)/design.json | $(MACRO_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(CURDIR)/rtl/*.sv $(@D)/rtl/
	cp $(ECO_TREE)/rtl/soft_fifo.sv $(@D)/rtl/soft_fifo.sv
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(@D)/rtl/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(EV)/eco1_func.status: $(EV)/v12f/ref.v $(EV)/eco1_net/demod_lane.v
	$(call ev_job,eco1_func,$(EV)/v12f/ref.v,$(EV)/eco1_net/demod_lane.v,demod_lane,$(EV_FUNC),$(EV_CLOCKS),as_enables)

# the soft FIFO alone: release 1.2's RTL against a netlist of the ECO's
$(EV)/v12/soft_fifo.v: $(call EV_FIFO_RTL,$(CURDIR)/rtl)
	@mkdir -p $(@D)
	gatesyn ref --top soft_fifo --lib $(SLOW_LIB) --findings $(@D)/soft_fifo.findings -o $@ \
	  $^ > $(@D)/soft_fifo.log 2>&1 || { tail -20 $(@D)/soft_fifo.log; exit 1; }

$(EV)/eco1_fifo_net/soft_fifo.v: $(ECO_BUILD)/design.json
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn --top soft_fifo --lib $(SLOW_LIB) --threads $(EV_THREADS) --same-polarity --stages $(@D)/stages \
	  -o $@ $(call EV_FIFO_RTL,$(ECO_TREE)/rtl) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(EV)/eco1_fifo.status: $(EV)/v12/soft_fifo.v $(EV)/eco1_fifo_net/soft_fifo.v
	$(call ev_job,eco1_fifo,$(EV)/v12/soft_fifo.v,$(EV)/eco1_fifo_net/soft_fifo.v,soft_fifo,test_enable: 0,$(EV_FIFO_CLOCKS),as_enables)

$(EV)/eco1_control.status: $(EV)/v10f/ref.v $(EV)/eco1_net/demod_lane.v
	$(call ev_job,eco1_control,$(EV)/v10f/ref.v,$(EV)/eco1_net/demod_lane.v,demod_lane,$(EV_FUNC),$(EV_CLOCKS),as_enables)

# both steps must end equivalent and the control must not
.PHONY: equiv-eco1
equiv-eco1: $(EV)/eco1_fifo.status $(EV)/eco1_func.status $(EV)/eco1_control.status
	@grep -q 'Verdict: EQUIVALENT' $(EV)/eco1_fifo/run.out || { echo "equiv-eco1: FAIL, the ECO's soft FIFO is not proved equal to release 1.2's"; exit 1; }
	@grep -q 'Verdict: EQUIVALENT' $(EV)/eco1_func/run.out || { echo "equiv-eco1: FAIL, the ECO netlist is not proved equal to release 1.2's RTL with the ECO's FIFO"; exit 1; }
	@if grep -q 'Verdict: EQUIVALENT' $(EV)/eco1_control/run.out; then echo "equiv-eco1: FAIL, the control job passed"; exit 1; fi
	@grep -q 'Verdict: NOT' $(EV)/eco1_control/run.out || { echo "equiv-eco1: FAIL, the control job did not end in a difference"; exit 1; }
	@echo "equiv-eco1: PASS, the FIFO and the whole netlist are equal at every port and macro pin in func; the control differs"

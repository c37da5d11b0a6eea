# Equivalence of the synthesized netlist against the frozen v1.0 RTL, included by tb/equiv_v10/Makefile
# after flow.mk. eqcheck refuses paths through links and inputs in its own folder, so each job runs in
# the real folder with its inputs one below.

EV := $(shell mkdir -p $(CURDIR)/build/equiv_v10 && cd $(CURDIR)/build/equiv_v10 && pwd -P)
EV_SRC := $(CURDIR)/tb/equiv_v10
EV_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
EV_LIB_NAMES = $(subst ' ','$(comma) ',$(strip $(foreach l,$(EV_LIBS),'in/$(notdir $(l))')))
EV_THREADS ?= 4
EV_WALL ?= 3600

# the frozen RTL, from git alone
$(EV)/v10/rtl/demod_lane.sv:
	rm -rf $(EV)/v10/rtl && mkdir -p $(EV)/v10
	git archive $(EV_BASE) rtl | tar -x -C $(EV)/v10

$(EV)/v10/ref.v: $(EV)/v10/rtl/demod_lane.sv | $(MACRO_LIBS)
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(EV)/v10/rtl/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# release 1.0's RTL with this RTL's soft FIFO in place of its own, its test enable tied to 0 as it
# is in func, for the two whole-design proofs: the FIFO's word registers, renamed when each word
# took a gate of its own, then pair by name. The FIFO's own proofs (fifo, fifo_rtl) carry the step
# from release 1.0's FIFO to this one.
$(EV)/v10f/rtl/demod_lane.sv: $(EV)/v10/rtl/demod_lane.sv $(CURDIR)/rtl/soft_fifo.sv $(EV_SRC)/v10_fifo_tie.patch
	rm -rf $(EV)/v10f && mkdir -p $(EV)/v10f
	cp -r $(EV)/v10/rtl $(EV)/v10f/rtl
	cp $(CURDIR)/rtl/soft_fifo.sv $(EV)/v10f/rtl/soft_fifo.sv
	patch -s -p1 -d $(EV)/v10f < $(EV_SRC)/v10_fifo_tie.patch

$(EV)/v10f/ref.v: $(EV)/v10f/rtl/demod_lane.sv | $(MACRO_LIBS)
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(EV)/v10f/rtl/*.sv > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# the netlist without scan_out, which is tied off and has no function
$(EV)/net/demod_lane.v: $(SYN)/demod_lane.v
	@mkdir -p $(@D)
	sed -e 's/ scan_in, scan_out);$$/ scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' $< > $@
	@grep -q '^  wire \[15:0\] scan_out;' $@ && ! grep -q 'scan_in, scan_out);' $@
	rm -rf $(@D)/stages && cp -r $(SYN)/stages $(@D)/stages

# $(call ev_job,NAME,GOLDEN,CANDIDATE,TOPS,CONSTANTS,CLOCKS[,GATES]): one job folder with its inputs and
# job file (TOPS the golden's top, then the candidate's if it differs), run at once. The exit status
# goes to NAME.status and the wall time to NAME.time. GATES is as_enables where the kit's clock gates
# may stand for the enables that the golden has.
define ev_job
	rm -rf $(EV)/$(1) && mkdir -p $(EV)/$(1)/in
	cp $(2) $(EV)/$(1)/in/golden.v
	cp $(2).boxes $(EV)/$(1)/in/golden.v.boxes
	cp $(3) $(EV)/$(1)/in/net.v
	cp -r $(dir $(3))stages $(EV)/$(1)/in/stages
	cp $(EV_LIBS) $(EV)/$(1)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(firstword $(4))'"; \
	  echo "verilog_design2_top: '$(lastword $(4))'"; \
	  echo "liberty_files: [$(EV_LIB_NAMES)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(6)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(5)}"; \
	  echo "clock_gates: $(or $(7),as_cells)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EV_THREADS)"; \
	  echo "budget_wall_s: $(EV_WALL)"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; } > $(EV)/$(1)/job.yaml
	cd $(EV)/$(1) && { start=$$(date +%s); eqcheck --config job.yaml > run.out 2>&1; echo $$? > ../$(1).status; \
	  echo $$(( $$(date +%s) - start )) > ../$(1).time; }
	@echo "$(1): exit $$(cat $(EV)/$(1).status) after $$(cat $(EV)/$(1).time) s"
	@grep -m1 'Verdict' $(EV)/$(1)/run.out | sed 's/.*Verdict: /  /' | cut -c1-300
endef

EV_FUNC := scan_en: 0$(comma) test_mode: 0
EV_CLOCKS := 'clk_lane'$(comma) 'clk_fec'$(comma) 'pclk'$(comma) 'scan_clk'

$(EV)/design.status: $(EV)/v10f/ref.v $(EV)/net/demod_lane.v
	$(call ev_job,design,$(EV)/v10f/ref.v,$(EV)/net/demod_lane.v,demod_lane,$(EV_FUNC),$(EV_CLOCKS))

# a copy with every gated macro clock pin on its gate's own clock, for the proof of all other points
EV_GATED_PORTS ?= 7
$(EV)/ungated/demod_lane.v: $(EV)/net/demod_lane.v $(EV_SRC)/ungate_macro_clocks.py
	@mkdir -p $(@D)
	$(PYTHON) $(EV_SRC)/ungate_macro_clocks.py $< $@ $(EV_GATED_PORTS) > $(@D)/moved.txt || { rm -f $@; exit 1; }
	rm -rf $(@D)/stages && cp -r $(SYN)/stages $(@D)/stages

$(EV)/pins.status: $(EV)/v10f/ref.v $(EV)/ungated/demod_lane.v
	$(call ev_job,pins,$(EV)/v10f/ref.v,$(EV)/ungated/demod_lane.v,demod_lane,$(EV_FUNC),$(EV_CLOCKS),as_enables)

# soft_fifo alone: the v1.0 unit behind the v1.1 ports against a netlist of the v1.1 unit, and a
# control whose word gates all open on every write
EV_FIFO_RTL = $(addprefix $(1)/,soft_fifo.sv sync_bit.sv clock_gate.sv)

$(EV)/v10/soft_fifo.v: $(EV)/v10/rtl/demod_lane.sv $(EV_SRC)/soft_fifo_ports.sv
	gatesyn ref --top soft_fifo_ports --lib $(SLOW_LIB) --findings $(@D)/soft_fifo.findings -o $@ \
	  $(EV_SRC)/soft_fifo_ports.sv $(EV)/v10/rtl/soft_fifo.sv $(EV)/v10/rtl/sync_bit.sv > $(@D)/soft_fifo.log 2>&1 || { tail -20 $(@D)/soft_fifo.log; exit 1; }

$(EV)/fifo_net/soft_fifo.v: $(call EV_FIFO_RTL,$(CURDIR)/rtl)
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn --top soft_fifo --lib $(SLOW_LIB) --threads $(EV_THREADS) --same-polarity --stages $(@D)/stages \
	  -o $@ $^ > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(EV)/fifo_control_net/soft_fifo.v: $(call EV_FIFO_RTL,$(CURDIR)/rtl) $(EV_SRC)/fifo_all_words.patch
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(call EV_FIFO_RTL,$(CURDIR)/rtl) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $(EV_SRC)/fifo_all_words.patch
	gatesyn --top soft_fifo --lib $(SLOW_LIB) --threads $(EV_THREADS) --same-polarity --stages $(@D)/stages \
	  -o $@ $(call EV_FIFO_RTL,$(@D)/rtl) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

EV_FIFO_CLOCKS := 'clk_lane_root'$(comma) 'clk_fec_root'

# this RTL's soft FIFO, as the reference of its own netlist
$(EV)/v11/soft_fifo.v: $(call EV_FIFO_RTL,$(CURDIR)/rtl)
	@mkdir -p $(@D)
	gatesyn ref --top soft_fifo --lib $(SLOW_LIB) --findings $(@D)/soft_fifo.findings -o $@ \
	  $^ > $(@D)/soft_fifo.log 2>&1 || { tail -20 $(@D)/soft_fifo.log; exit 1; }

$(EV)/fifo_rtl.status: $(EV)/v11/soft_fifo.v $(EV)/fifo_net/soft_fifo.v
	$(call ev_job,fifo_rtl,$(EV)/v11/soft_fifo.v,$(EV)/fifo_net/soft_fifo.v,soft_fifo,test_enable: 0,$(EV_FIFO_CLOCKS))

$(EV)/fifo.status: $(EV)/v10/soft_fifo.v $(EV)/fifo_net/soft_fifo.v
	$(call ev_job,fifo,$(EV)/v10/soft_fifo.v,$(EV)/fifo_net/soft_fifo.v,soft_fifo_ports soft_fifo,test_enable: 0,$(EV_FIFO_CLOCKS))

$(EV)/fifo_control.status: $(EV)/v10/soft_fifo.v $(EV)/fifo_control_net/soft_fifo.v
	$(call ev_job,fifo_control,$(EV)/v10/soft_fifo.v,$(EV)/fifo_control_net/soft_fifo.v,soft_fifo_ports soft_fifo,test_enable: 0,$(EV_FIFO_CLOCKS))

# the verdicts: the points where the whole netlist was found to differ are exactly the gated macro
# clock pins, the copy with those pins on their gates' clocks is equal, soft_fifo alone is equal to
# both release 1.0's FIFO and its own RTL, and its control differs
.PHONY: equiv-v10
equiv-v10: $(EV)/design.status $(EV)/pins.status $(EV)/fifo.status $(EV)/fifo_rtl.status $(EV)/fifo_control.status
	@$(PYTHON) $(EV_SRC)/verdicts.py $(EV)

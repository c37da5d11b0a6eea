# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real
# folder with its inputs one below
MP := $(shell mkdir -p $(CURDIR)/build/mutant_proofs && cd $(CURDIR)/build/mutant_proofs && pwd -P)
MP_SRC := $(CURDIR)/tb/mutant_proofs
MP_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
MP_LIB_NAMES = $(subst ' ','$(comma) ',$(strip $(foreach l,$(MP_LIBS),'in/$(notdir $(l))')))
MP_WALL ?= 600

# the unchanged RTL as the golden of every verdict
$(MP)/rtl/ref.v: $(SYNTH_RTL) | $(MACRO_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --findings $(@D)/ref.findings -o $@ $(SYNTH_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# the patched copy, its reference and its netlist
$(MP)/%/ref.v: $(MP_SRC)/%.patch $(SYNTH_RTL) | $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(MP)/$* && mkdir -p $(MP)/$*
	cp -r $(CURDIR)/rtl $(MP)/$*/rtl
	patch -s -p1 -d $(MP)/$* < $<
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --findings $(MP)/$*/ref.findings -o $@ $(MP)/$*/rtl/*.sv > $(MP)/$*/ref.log 2>&1 || { tail -20 $(MP)/$*/ref.log; exit 1; }
	SYNTH_OUT=$(MP)/$*/synth SYNTH_RTL="$$(ls $(MP)/$*/rtl/*.sv)" SYNTH_LIBRARY_FILES= \
	NUM_CORES=$(MP_THREADS) gatesyn tools/synth.tcl > $(MP)/$*/synth.log 2>&1 || { tail -30 $(MP)/$*/synth.log; exit 1; }

# $(call mp_job,NAME,JOB,GOLDEN[,shift]): one job folder with its inputs and job file, run at once; the exit
# status goes to JOB.status. MP_RESET_NAME = N names both resets, held low for N ticks of every clock at
# power-up, so that the claim holds from the end of a reset rather than from any state. MP_UNSET_NAME
# sets unset_registers for the registers that no reset sets. scan_out stays in both designs,
# since neither has chains.
define mp_job
	rm -rf $(MP)/$(1)/$(2) && mkdir -p $(MP)/$(1)/$(2)/in
	cp $(3) $(MP)/$(1)/$(2)/in/golden.v
	cp $(3).boxes $(MP)/$(1)/$(2)/in/golden.v.boxes
	cp $(MP)/$(1)/synth/demod_lane.v $(MP)/$(1)/$(2)/in/net.v
	cp -r $(MP)/$(1)/synth/stages $(MP)/$(1)/$(2)/in/stages
	cp $(MP_LIBS) $(MP)/$(1)/$(2)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: 'demod_lane'"; \
	  echo "verilog_design2_top: 'demod_lane'"; \
	  echo "liberty_files: [$(MP_LIB_NAMES)]"; \
	  echo "mode: replace"; \
	  $(if $(MP_RESET_$(1)),echo "reset: {rst_n: 0$(comma) presetn: 0}"; echo "reset_cycles: $(MP_RESET_$(1))";) \
	  $(if $(MP_UNSET_$(1)),echo "unset_registers: $(MP_UNSET_$(1))";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_lane', 'clk_fec', 'pclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(if $(4),scan_en: 1$(comma) test_mode: 1,scan_en: 0)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MP_THREADS)"; \
	  echo "budget_wall_s: $(MP_WALL)"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; } > $(MP)/$(1)/$(2)/job.yaml
	cd $(MP)/$(1)/$(2) && { eqcheck --config job.yaml > run.out 2>&1; echo $$? > ../$(2).status; }
	@grep -m1 'Verdict' $(MP)/$(1)/$(2)/run.out | sed 's/.*Verdict: /$(1) $(2): /' | cut -c1-200
endef

$(MP)/%/netlist.status: $(MP)/%/ref.v
	$(call mp_job,$*,netlist,$(MP)/$*/ref.v)

$(MP)/%/verdict.status: $(MP)/%/ref.v $(MP)/rtl/ref.v
	$(call mp_job,$*,verdict,$(MP)/rtl/ref.v)

# the verdict again in shift (scan_en and test_mode held at 1), for a mutant in MUTANT_SHIFT
$(MP)/%/shift.status: $(MP)/%/ref.v $(MP)/rtl/ref.v
	$(call mp_job,$*,shift,$(MP)/rtl/ref.v,shift)

.PRECIOUS: $(MP)/rtl/ref.v $(MP)/%/ref.v

# a proved mutant: the netlist is the mutant (exit 0) and equals the RTL (exit 0); a control: the
# netlist is the mutant and differs from the RTL (exit 1)
.PHONY: $(MUTANT_PROVED) $(MUTANT_CONTROLS) mutant-proofs
$(MUTANT_PROVED): %: $(MP)/%/netlist.status $(MP)/%/verdict.status
	@n=$$(cat $(MP)/$*/netlist.status); v=$$(cat $(MP)/$*/verdict.status); \
	s=$(if $(filter $*,$(MUTANT_SHIFT)),$$(cat $(MP)/$*/shift.status 2>/dev/null || echo missing),0); \
	if [ "$$n" = 0 ] && [ "$$v" = 0 ] && [ "$$s" = 0 ]; then echo "PROVED   $*"; \
	else echo "FAILED   $*: netlist against its own RTL exit $$n, against the RTL exit $$v, in shift $$s (want 0)"; exit 1; fi

$(MUTANT_CONTROLS): %: $(MP)/%/netlist.status $(MP)/%/verdict.status
	@n=$$(cat $(MP)/$*/netlist.status); v=$$(cat $(MP)/$*/verdict.status); \
	if [ "$$n" = 0 ] && [ "$$v" = 1 ]; then echo "DIFFERS  $* (control)"; \
	else echo "FAILED   $* (control): netlist against its own RTL exit $$n, against the RTL exit $$v (want 0 and 1)"; exit 1; fi

mutant-proofs: $(MUTANT_PROVED) $(MUTANT_CONTROLS)

# parasitics of each final layout, one extraction a corner as the sign-off makes them
PARASITICS := $(CURDIR)/build/parasitics
RC_MODELS  := max nom min
RC_CORNER_max := ss
RC_CORNER_nom := tt
RC_CORNER_min := ff

LAYOUT_DEF_base = $(RESULTS)/6_final.def
LAYOUT_DEF_eco1 = $(ECO_RESULTS)/6_final.def
LAYOUT_DEF_eco2 = $(ECO2_RESULTS)/6_final.def
LAYOUT_DEF_compact = $(CMP_RESULTS)/6_final.def
LAYOUT_DEF_85mhz = $(GR_RESULTS)/6_final.def
LAYOUT_DEF_eco3 = $(E3_RESULTS)/6_final.def
LAYOUT_DEF_respin = $(RS_RESULTS)/6_final.def

EXTRACT_INPUTS := $(addprefix $(CURDIR)/scripts/,extract_corner.tcl read_layout.tcl) \
                  $(foreach m,$(RC_MODELS),$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(m).calibre) \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                  $(TECH_LEF) $(SC_LEF) $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

spefs = $(foreach m,$(RC_MODELS),$(PARASITICS)/$(1)/$(m).spef)

# the stamp reads the layout where it stands and never builds it
define extraction
$(STAMPS)/parasitics-$(1).sha: FORCE
	@test -f "$$(LAYOUT_DEF_$(1))" || { echo "parasitics-$(1): no layout $$(LAYOUT_DEF_$(1))"; exit 1; }
	$$(call stamp,$$(LAYOUT_DEF_$(1)) $(EXTRACT_INPUTS),parasitics-1)

$(PARASITICS)/$(1)/%.spef: $(STAMPS)/parasitics-$(1).sha
	@mkdir -p $$(@D)
	rm -f $$@
	LAYOUT=$$(LAYOUT_DEF_$(1)) CORNER=$$(RC_CORNER_$$*) SPEF_OUT=$$@.new \
	  openroad -no_init -no_splash -exit scripts/extract_corner.tcl > $$(@D)/$$*.log 2>&1 || { tail -5 $$(@D)/$$*.log; exit 1; }
	mv $$@.new $$@

.PHONY: parasitics-$(1)
parasitics-$(1): $(call spefs,$(1))
endef
$(foreach layout,base eco1 eco2 compact 85mhz eco3 respin,$(eval $(call extraction,$(layout))))

# the project's measurements, each timing session on its corner's own extraction
measure_spefs = SPEF_SS=$(PARASITICS)/$(1)/max.spef SPEF_TT=$(PARASITICS)/$(1)/nom.spef SPEF_FF=$(PARASITICS)/$(1)/min.spef

# release 1.3's lane tree is over its insertion limit in shift at ss, so the clock report must fail
# on that layout. It is the bad input of every layout's clock report.
BAD_CLOCK = BAD_CLOCK_LAYOUT=$(ECO_RESULTS)/6_final.def BAD_CLOCK_SPEF=$(PARASITICS)/eco1/max.spef

.PHONY: measure measure-bad measure-eco1 measure-eco1-bad measure-eco2 measure-compact measure-compact-bad measure-85mhz measure-85mhz-bad measure-eco3 measure-respin measure-respin-bad
measure: $(call spefs,base)
	RESULTS=$(RESULTS) OUTLINE=base $(call measure_spefs,base) OUT=build/measure JOBS=3 bash scripts/measure.sh

measure-bad: $(call spefs,base) $(PARASITICS)/eco1/max.spef
	RESULTS=$(RESULTS) OUTLINE=base $(call measure_spefs,base) $(BAD_CLOCK) OUT=build/measure JOBS=3 bash scripts/measure.sh --bad

# the ECOs keep the base's floorplan, so utilisation is read there
measure-eco1: $(call spefs,eco1)
	RESULTS=$(ECO_RESULTS) FLOORPLAN=$(RESULTS)/2_floorplan.def OUTLINE=base $(call measure_spefs,eco1) \
	  OUT=build/measure_eco1 JOBS=3 CAPTURE=1 bash scripts/measure.sh

measure-eco1-bad: $(call spefs,eco1)
	RESULTS=$(ECO_RESULTS) FLOORPLAN=$(RESULTS)/2_floorplan.def OUTLINE=base $(call measure_spefs,eco1) $(BAD_CLOCK) \
	  OUT=build/measure_eco1 JOBS=3 CAPTURE=1 bash scripts/measure.sh --bad

measure-eco2: $(call spefs,eco2)
	RESULTS=$(ECO2_RESULTS) FLOORPLAN=$(RESULTS)/2_floorplan.def OUTLINE=base $(call measure_spefs,eco2) \
	  OUT=build/measure_eco2 JOBS=3 CAPTURE=1 bash scripts/measure.sh

# the compact derivative on its own floorplan, with its outline's targets and the port registers;
# the rule on the cells of the port paths is the 85 MHz grade's (review finding CR-6)
measure-compact: $(call spefs,compact)
	RESULTS=$(CMP_RESULTS) FLOORPLAN=$(CMP_RESULTS)/2_floorplan.def OUTLINE=compact PORT_PATHS=0 $(call measure_spefs,compact) \
	  OUT=build/measure_compact JOBS=3 CAPTURE=1 bash scripts/measure.sh

measure-compact-bad: $(call spefs,compact) $(PARASITICS)/eco1/max.spef
	RESULTS=$(CMP_RESULTS) FLOORPLAN=$(CMP_RESULTS)/2_floorplan.def OUTLINE=compact PORT_PATHS=0 $(call measure_spefs,compact) $(BAD_CLOCK) \
	  OUT=build/measure_compact JOBS=3 CAPTURE=1 bash scripts/measure.sh --bad

# the 85 MHz grade on the compact outline, timed on its own SDC
measure-85mhz: $(call spefs,85mhz)
	RESULTS=$(GR_RESULTS) FLOORPLAN=$(GR_RESULTS)/2_floorplan.def OUTLINE=compact SDC="$(GR_TIMING_SDC)" $(call measure_spefs,85mhz) \
	  OUT=build/measure_85mhz JOBS=3 CAPTURE=1 bash scripts/measure.sh

measure-85mhz-bad: $(call spefs,85mhz) $(PARASITICS)/eco1/max.spef
	RESULTS=$(GR_RESULTS) FLOORPLAN=$(GR_RESULTS)/2_floorplan.def OUTLINE=compact SDC="$(GR_TIMING_SDC)" $(call measure_spefs,85mhz) $(BAD_CLOCK) \
	  OUT=build/measure_85mhz JOBS=3 CAPTURE=1 bash scripts/measure.sh --bad

# ECO 3 on the grade's outline, by the grade's rules and SDC
measure-eco3: $(call spefs,eco3)
	RESULTS=$(E3_RESULTS) FLOORPLAN=$(GR_RESULTS)/2_floorplan.def OUTLINE=compact SDC="$(GR_TIMING_SDC)" $(call measure_spefs,eco3) \
	  OUT=build/measure_eco3 JOBS=3 CAPTURE=1 bash scripts/measure.sh

# the respin on its own outline, by the grade's rules and SDC
measure-respin: $(call spefs,respin)
	RESULTS=$(RS_RESULTS) OUTLINE=respin SDC="$(GR_TIMING_SDC)" $(call measure_spefs,respin) \
	  OUT=build/measure_respin JOBS=3 CAPTURE=1 RESET_ASSERT=1 bash scripts/measure.sh

# the reset check's bad input is release 1.7's layout, which carries the asynchronous assertion
measure-respin-bad: $(call spefs,respin) $(PARASITICS)/eco1/max.spef $(PARASITICS)/eco3/nom.spef
	RESULTS=$(RS_RESULTS) OUTLINE=respin SDC="$(GR_TIMING_SDC)" $(call measure_spefs,respin) $(BAD_CLOCK) \
	  BAD_RESET_LAYOUT=$(LAYOUT_DEF_eco3) BAD_RESET_SPEF=$(PARASITICS)/eco3/nom.spef \
	  OUT=build/measure_respin JOBS=3 CAPTURE=1 RESET_ASSERT=1 bash scripts/measure.sh --bad

# ECO 3 against release 1.6: the worst slack of each path class, setup at ss and hold at ff in both
# modes, with every class but the soft output's within 0.02 ns; and each soft output bit's slack at
# every corner, for the record (make -j 4 eco3-compare)
COMPARE := $(CURDIR)/build/measure_eco3/compare
COMPARE_SPEF_ss := max
COMPARE_SPEF_tt := nom
COMPARE_SPEF_ff := min
COMPARE_DEF_85mhz := $(GR_FINAL)/final/demod_lane.def
COMPARE_DEF_eco3  := $(E3_FINAL)/final/demod_lane.def
COMPARE_CLASSES := $(foreach l,85mhz eco3,$(foreach m,func shift,$(COMPARE)/classes.$(l).$(m).ss.max.txt $(COMPARE)/classes.$(l).$(m).ff.min.txt))
COMPARE_PORTS   := $(foreach l,85mhz eco3,$(foreach m,func shift,$(foreach c,ss tt ff,$(COMPARE)/ports.$(l).$(m).$(c).txt)))

compare_env = LAYOUT=$(COMPARE_DEF_$(1)) MODE=$(2) CORNERS=$(3) SDC="$(GR_TIMING_SDC)" \
              SPEF_$(shell echo $(3) | tr a-z A-Z)=$(PARASITICS)/$(1)/$(COMPARE_SPEF_$(3)).spef

# $(call compare_classes,LAYOUT,MODE,CORNER,DELAY) and $(call compare_ports,LAYOUT,MODE,CORNER)
define compare_classes
$(COMPARE)/classes.$(1).$(2).$(3).$(4).txt: $(call spefs,$(1)) $(CURDIR)/scripts/path_classes.tcl
	@mkdir -p $(COMPARE)
	$(call compare_env,$(1),$(2),$(3)) DELAY=$(4) openroad -no_init -no_splash -exit scripts/path_classes.tcl > $$@.log 2>&1 || { tail -3 $$@.log; exit 1; }
	grep '^CLASS ' $$@.log > $$@
endef

define compare_ports
$(COMPARE)/ports.$(1).$(2).$(3).txt: $(call spefs,$(1)) $(CURDIR)/scripts/port_slacks.tcl
	@mkdir -p $(COMPARE)
	$(call compare_env,$(1),$(2),$(3)) openroad -no_init -no_splash -exit scripts/port_slacks.tcl > $$@.log 2>&1 || { tail -3 $$@.log; exit 1; }
	grep '^PORT ' $$@.log > $$@
endef

$(foreach l,85mhz eco3,$(foreach m,func shift,$(eval $(call compare_classes,$(l),$(m),ss,max)) \
  $(eval $(call compare_classes,$(l),$(m),ff,min)) $(foreach c,ss tt ff,$(eval $(call compare_ports,$(l),$(m),$(c))))))

.PHONY: eco3-compare
eco3-compare: $(COMPARE_CLASSES) $(COMPARE_PORTS)
	@status=0; for m in func shift; do for at in ss.max ff.min; do \
	  echo "$$m $$at:"; \
	  $(PYTHON) scripts/compare_classes.py --changed 'to port m_data' $(COMPARE)/classes.85mhz.$$m.$$at.txt $(COMPARE)/classes.eco3.$$m.$$at.txt || status=1; \
	done; done; exit $$status

# the respin's worst slack by path class beside release 1.7's, setup at ss and hold at ff in both
# modes, for the record, with no verdict: a new layout, whose classes may all move
# (make -j 4 respin-classes)
COMPARE_DEF_respin := $(RS_FINAL)/final/demod_lane.def
$(foreach m,func shift,$(eval $(call compare_classes,respin,$(m),ss,max)) $(eval $(call compare_classes,respin,$(m),ff,min)))

.PHONY: respin-classes
respin-classes: $(foreach l,eco3 respin,$(foreach m,func shift,$(COMPARE)/classes.$(l).$(m).ss.max.txt $(COMPARE)/classes.$(l).$(m).ff.min.txt))
	@status=0; for m in func shift; do for at in ss.max ff.min; do \
	  echo "$$m $$at (release 1.7, respin, difference):"; \
	  $(PYTHON) scripts/compare_classes.py --report $(COMPARE)/classes.eco3.$$m.$$at.txt $(COMPARE)/classes.respin.$$m.$$at.txt || status=1; \
	done; done; exit $$status

# the lane reset's tree on the respin, for the specification's figures, with no verdict: the
# slowest recovery paths from the synchroniser at ss and the reset branch's removal at ff
# (make respin-reset-report)
.PHONY: respin-reset-report
respin-reset-report: $(call spefs,respin)
	@mkdir -p build/measure_respin
	@status=0; \
	LAYOUT=$(LAYOUT_DEF_respin) MODE=func CORNERS=ss SPEF_SS=$(PARASITICS)/respin/max.spef SDC="$(GR_TIMING_SDC)" \
	  openroad -no_init -no_splash -exit scripts/reset_tree.tcl > build/measure_respin/reset_tree_ss.log 2>&1 || status=1; \
	LAYOUT=$(LAYOUT_DEF_respin) MODE=func CORNERS=ff SPEF_FF=$(PARASITICS)/respin/min.spef SDC="$(GR_TIMING_SDC)" \
	  openroad -no_init -no_splash -exit scripts/reset_tree.tcl > build/measure_respin/reset_tree_ff.log 2>&1 || status=1; \
	for at in ss ff; do \
	  grep -E '^reset_tree: |^u_|ERROR' build/measure_respin/reset_tree_$$at.log || status=1; \
	done; exit $$status

# the respin's timing models beside release 1.7's, by port group at every mode and corner, for the
# integration notes (make respin-views-compare)
.PHONY: respin-views-compare
respin-views-compare:
	@status=0; for view in func.ss func.tt func.ff shift.ss shift.tt shift.ff; do \
	  echo "$$view (release 1.7, respin):"; \
	  $(PYTHON) scripts/compare_views.py views/eco3/demod_lane.$$view.lib views/respin/demod_lane.$$view.lib || status=1; \
	done; exit $$status

# setup at the macros' inputs on each signed-off layout at ss, for the record, with no verdict: in
# both modes on the design's SDC followed by constraints/macro_clock_pins.sdc ("pins"), which every
# sign-off reads, and in func on the design's SDC alone ("design"), which synthesis and the flow
# read and whose macro clock pins carry no setup uncertainty (make -j 4 macro-setup-report)
MACRO_SETUP := $(CURDIR)/build/measure_macro_setup
MACRO_SETUP_LAYOUTS := eco2 compact 85mhz eco3 respin
MACRO_SETUP_RUNS := func.pins shift.pins func.design
MACRO_SDC_eco2    := $(SDC_FILE)
MACRO_SDC_compact := $(SDC_FILE)
MACRO_SDC_85mhz   := $(GR_SDC)
MACRO_SDC_eco3    := $(GR_SDC)
MACRO_SDC_respin  := $(GR_SDC)

# $(call macro_setup,LAYOUT,MODE,NAME,SDC FILES)
define macro_setup
$(MACRO_SETUP)/$(1).$(2).$(3).log: $(call spefs,$(1)) $(4) $(CURDIR)/scripts/macro_setup.tcl
	@mkdir -p $(MACRO_SETUP)
	LAYOUT=$(LAYOUT_DEF_$(1)) MODE=$(2) CORNERS=ss SPEF_SS=$(PARASITICS)/$(1)/max.spef SDC="$(4)" \
	  openroad -no_init -no_splash -exit scripts/macro_setup.tcl > $$@.new 2>&1 || { tail -3 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach l,$(MACRO_SETUP_LAYOUTS),$(eval $(call macro_setup,$(l),func,pins,$(MACRO_SDC_$(l)) $(MACRO_PIN_SDC))) \
  $(eval $(call macro_setup,$(l),shift,pins,$(MACRO_SDC_$(l)) $(MACRO_PIN_SDC))) \
  $(eval $(call macro_setup,$(l),func,design,$(MACRO_SDC_$(l)))))

.PHONY: macro-setup-report
macro-setup-report: $(foreach l,$(MACRO_SETUP_LAYOUTS),$(foreach r,$(MACRO_SETUP_RUNS),$(MACRO_SETUP)/$(l).$(r).log))
	@for l in $(MACRO_SETUP_LAYOUTS); do for r in $(MACRO_SETUP_RUNS); do \
	  printf '%-8s %-14s ' $$l $$r; grep '^macro_setup: worst' $(MACRO_SETUP)/$$l.$$r.log | sed 's/^macro_setup: //' || exit 1; \
	done; done

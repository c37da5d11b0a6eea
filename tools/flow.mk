FLOW_NUM_CORES ?= 8
HOLD_MARGIN    ?= 0.1
IQ_W           ?= 9
SIGNOFF        ?= signoff
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk

FB     := $(CURDIR)/build/flow
KIT    := $(FB)/kit
SYN    := $(FB)/synth
STAMPS := $(FB)/stamps
ORFS_WORK := $(FB)/orfs
RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/base

SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LIBS   := $(foreach m,$(SRAMS),$(KIT)/$(m)_TT_1p8V_25C.lib)
MACRO_LEFS   := $(foreach m,$(SRAMS),$(KIT)/$(m).lef)
MACRO_GDS    := $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
TECH_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

SDC_FILE     := $(CURDIR)/constraints/demod_lane.sdc
# the macros' clock pins, to which the design's SDC gives a hold figure alone: every sign-off
# configuration, the hand-off views and the project's measurements read it after the design's SDC;
# synthesis, the flow and the ECOs read the design's SDC alone
MACRO_PIN_SDC := $(CURDIR)/constraints/macro_clock_pins.sdc
TIMING_SDC   := $(SDC_FILE) $(MACRO_PIN_SDC)
SYNTH_RTL    ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
# modules that rtl/ lacks come from here, for trial runs only
SYNTH_LIBRARY_FILES ?=

export FLOW_HOME PDK_ROOT TECH_LEF SC_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_GDS SDC_FILE IQ_W
export MACRO_SLOW_LIBS := $(MACRO_LIBS)
export MACRO_FAST_LIBS := $(MACRO_LIBS)
export FLOW_BUILD := $(FB)

# content stamps
# $(call stamp,FILES,WORDS): the stamp's content is the hash of the files and the words; the file is
# rewritten only when that changes, so make's date comparison follows content.
define stamp
	@mkdir -p $(@D)
	@{ for f in $(1); do sha256sum "$$f"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# run-time copies of the macro views
# the Liberty copy drops the 0.04 ns slew limit on address and mask pins, which the SDC replaces.
# The LEF copy gives each input the antenna gate area that the kit's abstract lacks.
$(STAMPS)/kit.sha: FORCE
	$(call stamp,$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(m).lef),kit: no 0.04 ns slew limit; ANTENNAGATEAREA 0.06)

$(KIT)/%_TT_1p8V_25C.lib: $(STAMPS)/kit.sha
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $@

$(KIT)/%.lef: $(STAMPS)/kit.sha
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAM_DIR)/lef/$*.lef > $@

.PHONY: kit
kit: $(MACRO_LIBS) $(MACRO_LEFS)

# synthesis
$(STAMPS)/synth.sha: FORCE | $(MACRO_LIBS) $(MACRO_LEFS)
	$(call stamp,$(SYNTH_RTL) $(SYNTH_LIBRARY_FILES) $(SDC_FILE) $(CURDIR)/tools/synth.tcl $(SLOW_LIB) $(MACRO_LIBS),IQ_W=$(IQ_W) $(notdir $(SYNTH_RTL)))

$(SYN)/demod_lane.v: $(STAMPS)/synth.sha | $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(SYN)
	SYNTH_OUT=$(SYN) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_LIBRARY_FILES="$(SYNTH_LIBRARY_FILES)" \
	NUM_CORES=$(FLOW_NUM_CORES) gatesyn tools/synth.tcl > $(SYN)/synth.log 2>&1 || { tail -30 $(SYN)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYN)/synth.log | tail -1

.PHONY: synth
synth: $(SYN)/demod_lane.v

# layout
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_BUILD=$(FB) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_NUM_CORES) PDK_ROOT=$(PDK_ROOT)

FLOORPLAN_INPUTS := $(addprefix $(CURDIR)/flow/,config.mk pins.tcl floorplan.tcl tapcell.tcl pdn.tcl \
                    scan_replace.tcl write_floorplan_def.tcl fastroute.tcl)
PLACE_INPUTS     := $(addprefix $(CURDIR)/flow/,post_global_place.tcl scan_stitch.tcl padding.tcl write_place_def.tcl)
PROBE_INPUTS     := $(CURDIR)/tools/grt.tcl $(CURDIR)/flow/fastroute.tcl

$(STAMPS)/floorplan.sha: FORCE | $(SYN)/demod_lane.v
	$(call stamp,$(SYN)/demod_lane.v $(SDC_FILE) $(MACRO_LIBS) $(MACRO_LEFS) $(FLOORPLAN_INPUTS),floorplan-1)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$(STAMPS)/floorplan.sha $(PLACE_INPUTS),place-1)

$(STAMPS)/grt-probe.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha $(PROBE_INPUTS),grt-probe-1)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(SYN)/demod_lane.v
	@mkdir -p $(RESULTS)
	cp $(SYN)/demod_lane.v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/2_*.odb $(RESULTS)/3_*.odb
	$(ORFS) do-1_synth do-floorplan > $(FB)/floorplan.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/floorplan.log | tail -20; exit 1; }
	@test -f $(RESULTS)/2_floorplan.def

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*.odb
	$(ORFS) do-place > $(FB)/place.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/place.log | tail -20; exit 1; }
	@test -f $(RESULTS)/3_place.def

$(FB)/grt/congestion.rpt: $(STAMPS)/grt-probe.sha | $(RESULTS)/3_place.odb
	@mkdir -p $(FB)/grt
	RESULTS_DIR=$(RESULTS) GRT_OUT=$(FB)/grt PROJECT_DIR=$(CURDIR) NUM_CORES=$(FLOW_NUM_CORES) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	laypnr -exit tools/grt.tcl > $(FB)/grt/grt.log 2>&1 || { tail -20 $(FB)/grt/grt.log; exit 1; }

.PHONY: floorplan place grt-probe
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
grt-probe: $(FB)/grt/congestion.rpt

# timing of a saved stage, by clock, at both corners
$(FB)/timing/%.timing.txt: $(RESULTS)/%.odb
	@mkdir -p $(FB)/timing
	STAGE=$* RESULTS_DIR=$(RESULTS) TIMING_OUT=$(FB)/timing laypnr -exit tools/timing.tcl > $(FB)/timing/$*.log 2>&1 || { tail -20 $(FB)/timing/$*.log; exit 1; }
	@cat $@

.PHONY: timing-place
timing-place: $(FB)/timing/3_place.timing.txt

# the placed design against the floorplan and scan targets
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	CHECK_ROUTE=$(CURDIR)/flow/fastroute.tcl \
	CHECK_SYNTH_AREA=$$(awk '$$NF == "cells" {print $$2; exit}' $(SYN)/cell_usage.txt) \
	openroad -exit $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)' | tee $(FB)/check_floorplan.txt
	@grep -q '^check_floorplan: all checks passed' $(FB)/check_floorplan.txt

# pictures (openroad, which reads the DEF)
IMAGE_ENV = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)"
$(FB)/place.png: $(RESULTS)/3_place.odb
	$(IMAGE_ENV) IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$@ openroad -exit $(CURDIR)/flow/save_image.tcl > $(FB)/image.log 2>&1

.PHONY: image
image: $(FB)/place.png

# equivalence of a placed netlist to its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one below. scan_out leaves both designs and scan_en is held at 0, because the
# scan path is not functional.
comma := ,
EQ_LIBS = $(subst ' ','$(comma) ',$(strip $(foreach l,$(SLOW_LIB) $(MACRO_LIBS),'in/$(notdir $(l))')))

# $(call eq_netlist,PLACED_NETLIST)
define eq_netlist
	@mkdir -p $(@D)
	sed -e 's/^    scan_in,$$/    scan_in);/' -e '/^    scan_out);$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  $(1) > $@
	@grep -q '^ wire \[15:0\] scan_out;' $@ && ! grep -q '^    scan_out);' $@
endef

# $(call eq_reference,FOLDER,RTL)
define eq_reference
	@mkdir -p $(1)/in
	gatesyn ref --top demod_lane -G IQ_W=$(IQ_W) --lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/ref.findings -o $@ $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(call eq_prove,FOLDER,SYNTHESIS_STAGES)
define eq_prove
	rm -rf $(1)/in/stages && cp -r $(2) $(1)/in/stages
	cp $(SLOW_LIB) $(MACRO_LIBS) $(1)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'demod_lane'"; \
	  echo "verilog_design2_top: 'demod_lane'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_lane', 'clk_fec', 'pclk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_NUM_CORES)"; \
	  echo "budget_wall_s: 2400"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.out 2>&1; status=$$?; tail -5 run.out; exit $$status
endef

EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck
$(EQ)/in/net.v: $(RESULTS)/3_place.odb
	$(call eq_netlist,$(RESULTS)/3_place.v)

$(EQ)/in/ref.v: $(SYN)/demod_lane.v
	$(call eq_reference,$(EQ),$(SYNTH_RTL))

.PHONY: eqcheck
eqcheck: $(EQ)/in/net.v $(EQ)/in/ref.v
	$(call eq_prove,$(EQ),$(SYN)/stages)

# early sign-off on the placed DEF, and the CI flow through placement
SIGNOFF_CONFIG ?= signoff/demod_lane.toml
EARLY_JOBS     ?= 4
.PHONY: early ci-place ci-flow
early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def -j $(EARLY_JOBS)

ci-place: $(RESULTS)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) early

ci-flow: ci-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck

# the respin (release 1.8): release 1.7's function with the ID register's minor version 1, synthesised
# afresh against the grade's SDC and laid out by the full flow on a die of at most 3.0 mm2, in flow
# variant respin
RS_BUILD   := $(CURDIR)/build/respin
RS_TREE    := $(RS_BUILD)/tree
RS_SYN     := $(RS_BUILD)/synth
RS_PATCHES := $(sort $(wildcard $(CURDIR)/respin/*.patch))
RS_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/respin
RS_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/respin
RS_LOGS    := $(FB)/respin
RS_FINAL   := $(CURDIR)/build/demod_lane_respin
RS_DIR     := $(CURDIR)/flow/respin
RS_CONFIG  := signoff/demod_lane_respin.toml

$(STAMPS)/respin-tree.sha: $(STAMPS)/eco3-tree.sha FORCE
	$(call stamp,$(STAMPS)/eco3-tree.sha $(RS_PATCHES),respin-tree-1)

# patched copy: ECO 3's tree, then the respin's patches; its design description is the grade's
$(RS_BUILD)/design.json: $(STAMPS)/respin-tree.sha $(E3_BUILD)/design.json
	rm -rf $(RS_TREE)
	mkdir -p $(RS_TREE)
	tar cf - -C $(E3_TREE) . | tar xf - -C $(RS_TREE)
	for patch in $(RS_PATCHES); do patch -s -p1 -d $(RS_TREE) < $$patch || exit 1; done
	sed 's#build/eco3/tree/#build/respin/tree/#g' $(E3_BUILD)/design.json > $@
	@! grep -q 'build/eco3/' $@

RS_RTL = $(sort $(wildcard $(RS_TREE)/rtl/*.sv))

# synthesis of the patched RTL by the locked script, against the grade's SDC
$(STAMPS)/respin-synth.sha: $(RS_BUILD)/design.json FORCE | $(MACRO_LIBS) $(MACRO_LEFS)
	@test -n "$(RS_RTL)" || { echo "respin-synth: no RTL in $(RS_TREE)"; exit 1; }
	$(call stamp,$(RS_RTL) $(GR_SDC) $(CURDIR)/tools/synth.tcl $(SLOW_LIB) $(MACRO_LIBS),IQ_W=$(IQ_W))

$(RS_SYN)/demod_lane.v: $(STAMPS)/respin-synth.sha $(RS_BUILD)/design.json
	@mkdir -p $(RS_SYN)
	SYNTH_OUT=$(RS_SYN) SYNTH_RTL="$(RS_RTL)" SYNTH_LIBRARY_FILES= SDC_FILE=$(GR_SDC) NUM_CORES=$(FLOW_NUM_CORES) \
	  gatesyn tools/synth.tcl > $(RS_SYN)/synth.log 2>&1 || { tail -30 $(RS_SYN)/synth.log; exit 1; }
	@grep -q 'enable_observed' $@

.PHONY: respin-tree respin-synth
respin-tree: $(RS_BUILD)/design.json
respin-synth: $(RS_SYN)/demod_lane.v

RS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RS_DIR)/config.mk \
          FLOW_BUILD=$(FB) RESPIN_NETLIST=$(RS_SYN)/demod_lane.v GRADE_SDC=$(GR_SDC) \
          OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_NUM_CORES) PDK_ROOT=$(PDK_ROOT)

# $(call rs_stage,LOG,TARGETS): run flow targets in the variant, with the errors shown on failure
define rs_stage
	@mkdir -p $(RS_LOGS)
	$(RS_ORFS) $(2) > $(RS_LOGS)/$(1).log 2>&1 || { grep -E 'ERROR|Error' $(RS_LOGS)/$(1).log | tail -20; exit 1; }
endef

RS_FLOORPLAN_INPUTS  := $(addprefix $(RS_DIR)/,config.mk floorplan.tcl) $(GR_DIR)/config.mk \
                        $(filter-out $(CURDIR)/flow/floorplan.tcl,$(CMP_FLOORPLAN_INPUTS))
RS_PLACE_INPUTS      := $(GR_PLACE_INPUTS)
RS_CTS_INPUTS        := $(addprefix $(RS_DIR)/,clock_tree.tcl post_cts.tcl reset_branch.tcl) $(GR_CTS_INPUTS)
RS_ECO_INPUTS        := $(addprefix $(RS_DIR)/,trim.tcl port_drive.tcl antenna.tcl) $(GR_ECO_INPUTS)

$(STAMPS)/respin-floorplan.sha: $(STAMPS)/respin-synth.sha FORCE
	$(call stamp,$(STAMPS)/respin-synth.sha $(GR_SDC) $(MACRO_LIBS) $(MACRO_LEFS) $(RS_FLOORPLAN_INPUTS),respin-floorplan-1)

$(STAMPS)/respin-place.sha: $(STAMPS)/respin-floorplan.sha FORCE
	$(call stamp,$(STAMPS)/respin-floorplan.sha $(RS_PLACE_INPUTS),respin-place-1)

$(STAMPS)/respin-cts.sha: $(STAMPS)/respin-place.sha FORCE
	$(call stamp,$(STAMPS)/respin-place.sha $(RS_CTS_INPUTS),respin-cts-1)

$(STAMPS)/respin-grt.sha: $(STAMPS)/respin-cts.sha FORCE
	$(call stamp,$(STAMPS)/respin-cts.sha $(GRT_INPUTS),respin-grt-1)

$(STAMPS)/respin-route.sha: $(STAMPS)/respin-grt.sha FORCE
	$(call stamp,$(STAMPS)/respin-grt.sha $(ROUTE_INPUTS),respin-route-1)

$(STAMPS)/respin-eco.sha: $(STAMPS)/respin-route.sha FORCE
	$(call stamp,$(STAMPS)/respin-route.sha $(RS_ECO_INPUTS),respin-eco-1)

$(STAMPS)/respin-fill.sha: $(STAMPS)/respin-eco.sha FORCE | $(KIT)/sky130hd.lyt
	$(call stamp,$(STAMPS)/respin-eco.sha $(FILL_INPUTS),respin-fill-1)

$(RS_RESULTS)/2_floorplan.odb: $(STAMPS)/respin-floorplan.sha | $(RS_SYN)/demod_lane.v $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(RS_RESULTS) $(RS_REPORTS)
	mkdir -p $(RS_RESULTS)
	cp $(RS_SYN)/demod_lane.v $(RS_RESULTS)/1_2_yosys.v
	cp $(GR_SDC) $(RS_RESULTS)/1_2_yosys.sdc
	$(call rs_stage,floorplan,do-1_synth do-floorplan)
	@test -f $(RS_RESULTS)/2_floorplan.def

$(RS_RESULTS)/3_place.odb: $(STAMPS)/respin-place.sha | $(RS_RESULTS)/2_floorplan.odb
	rm -f $(RS_RESULTS)/3_* $(RS_RESULTS)/4_* $(RS_RESULTS)/5_* $(RS_RESULTS)/6_*
	$(call rs_stage,place,do-place)
	@test -f $(RS_RESULTS)/3_place.def

$(RS_RESULTS)/4_cts.odb: $(STAMPS)/respin-cts.sha | $(RS_RESULTS)/3_place.odb
	rm -f $(RS_RESULTS)/4_* $(RS_RESULTS)/5_* $(RS_RESULTS)/6_*
	$(call rs_stage,cts,do-cts)
	@test -f $(RS_RESULTS)/4_cts.def

$(RS_RESULTS)/5_1_grt.odb: $(STAMPS)/respin-grt.sha | $(RS_RESULTS)/4_cts.odb
	rm -f $(RS_RESULTS)/5_* $(RS_RESULTS)/6_*
	$(call rs_stage,grt,do-5_1_grt)
	@test -f $(RS_RESULTS)/5_1_grt.def

$(RS_RESULTS)/5_2_drt.odb: $(STAMPS)/respin-route.sha | $(RS_RESULTS)/5_1_grt.odb
	rm -f $(RS_RESULTS)/5_2_* $(RS_RESULTS)/5_3_* $(RS_RESULTS)/6_*
	$(call rs_stage,route,do-5_2_route)
	mv $(RS_RESULTS)/5_2_route.odb $(RS_RESULTS)/5_2_drt.odb
	mv $(RS_RESULTS)/5_2_route.def $(RS_RESULTS)/5_2_drt.def

$(RS_RESULTS)/5_2_route.odb: $(STAMPS)/respin-eco.sha | $(RS_RESULTS)/5_2_drt.odb
	rm -f $(RS_RESULTS)/5_2_route.* $(RS_RESULTS)/5_3_* $(RS_RESULTS)/6_*
	RESULTS_DIR=$(RS_RESULTS) REPORTS_DIR=$(RS_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(RS_LOGS)/eco.log 2>&1 || { tail -20 $(RS_LOGS)/eco.log; exit 1; }
	RESULTS_DIR=$(RS_RESULTS) REPORTS_DIR=$(RS_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	ECO_START=5_2_route ECO_STEP=$(RS_DIR)/trim.tcl \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(RS_LOGS)/trim.log 2>&1 || { tail -20 $(RS_LOGS)/trim.log; exit 1; }
	RESULTS_DIR=$(RS_RESULTS) REPORTS_DIR=$(RS_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	ECO_START=5_2_route ECO_STEP=$(RS_DIR)/antenna.tcl \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(RS_LOGS)/antenna.log 2>&1 || { tail -20 $(RS_LOGS)/antenna.log; exit 1; }
	@test -f $(RS_RESULTS)/5_2_route.def

$(RS_RESULTS)/6_final.gds: $(STAMPS)/respin-fill.sha | $(RS_RESULTS)/5_2_route.odb
	rm -f $(RS_RESULTS)/5_3_* $(RS_RESULTS)/5_route.* $(RS_RESULTS)/6_*
	$(call rs_stage,final,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call rs_stage,gds,KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds)
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(RS_LOGS)/gds_finish.log 2>&1 || { tail -5 $(RS_LOGS)/gds_finish.log; exit 1; }

.PHONY: respin-floorplan respin-place respin-cts respin-grt respin-route respin-eco respin-fill respin-final
respin-floorplan: $(RS_RESULTS)/2_floorplan.odb
respin-place: $(RS_RESULTS)/3_place.odb
respin-cts: $(RS_RESULTS)/4_cts.odb
respin-grt: $(RS_RESULTS)/5_1_grt.odb
respin-route: $(RS_RESULTS)/5_2_drt.odb
respin-eco: $(RS_RESULTS)/5_2_route.odb
respin-fill: $(RS_RESULTS)/6_final.gds

respin-final: $(RS_RESULTS)/6_final.gds
	@mkdir -p $(RS_FINAL)/final $(RS_FINAL)/synth
	cp $(RS_SYN)/demod_lane.v $(RS_FINAL)/synth/demod_lane.v
	cp $(RS_RESULTS)/6_final.odb $(RS_FINAL)/final/demod_lane.odb
	cp $(RS_RESULTS)/6_final.def $(RS_FINAL)/final/demod_lane.def
	cp $(RS_RESULTS)/6_final.v $(RS_FINAL)/final/demod_lane.v
	cp $(RS_RESULTS)/6_final.gds $(RS_FINAL)/final/demod_lane.gds
	cp $(RS_RESULTS)/demod_lane.pins.csv $(RS_FINAL)/final/demod_lane.pins.csv
	cp $(RS_RESULTS)/6_final.spef $(RS_FINAL)/final/demod_lane.spef

# picture of the respin's routed layout
.PHONY: respin-image respin-pins
respin-image: $(RS_RESULTS)/6_final.gds
	@mkdir -p $(RS_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(RS_RESULTS)/6_final.def IMAGE_PNG=$(RS_FINAL)/respin.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(RS_FINAL)/image.log 2>&1 || { tail -5 $(RS_FINAL)/image.log; exit 1; }

# the respin keeps release 1.4's pin file, byte for byte
respin-pins: $(RS_RESULTS)/2_floorplan.odb
	@cmp $(RS_RESULTS)/demod_lane.pins.csv $(CURDIR)/views/demod_lane.pins.csv && \
	  echo "respin-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)"

# the unit benches on the patched copy, among them the APB bench that reads the ID
.PHONY: respin-unit
respin-unit: $(RS_BUILD)/design.json
	cd $(RS_TREE) && bash tests/unit/run_all.sh

# the soft FIFO's registers and gates highlighted on the respin's routed layout, for its record
.PHONY: respin-fifo-image
respin-fifo-image: $(RS_RESULTS)/6_final.gds
	@mkdir -p $(RS_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(RS_RESULTS)/6_final.def IMAGE_PNG=$(RS_FINAL)/respin-fifo.png IMAGE_WIDTH=400 \
	  IMAGE_PATTERNS="u_soft_fifo.*" openroad -gui $(CURDIR)/scripts/highlight_image.tcl > $(RS_FINAL)/image-fifo.log 2>&1 || { tail -5 $(RS_FINAL)/image-fifo.log; exit 1; }
	@grep -q 'highlight_image: [0-9]* cells highlighted' $(RS_FINAL)/image-fifo.log && \
	  ! grep -q 'Failed to write' $(RS_FINAL)/image-fifo.log && test -s $(RS_FINAL)/respin-fifo.png

# the reset bench on release 1.7's RTL, whose lane reset release 1.8 carried until the lane reset's
# assertion took a clock edge. The bench must fail, with port 0's controls moving inside a cycle.
RS_BEFORE   := $(RS_BUILD)/reset_before
RS_KIT_SIM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
.PHONY: respin-reset-before
respin-reset-before: $(RS_BUILD)/design.json $(E3_BUILD)/design.json
	rm -rf $(RS_BEFORE) && mkdir -p $(RS_BEFORE)
	cd $(E3_TREE) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Wno-lint -Wno-style -DFUNCTIONAL \
	  -DUNIT_DELAY= --top-module coef_reset_tb -Mdir $(RS_BEFORE)/obj -o coef_reset_tb $(RS_KIT_SIM)/primitives.v \
	  $(RS_KIT_SIM)/sky130_fd_sc_hd.v $(RS_TREE)/tests/unit/coef_reset_tb.sv rtl/clk_rst.sv rtl/clock_mux.sv \
	  rtl/clock_gate.sv rtl/reset_sync.sv rtl/coef_update.sv rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  > $(RS_BEFORE)/build.log 2>&1 || { tail -20 $(RS_BEFORE)/build.log; exit 1; }
	timeout 600 $(RS_BEFORE)/obj/coef_reset_tb > $(RS_BEFORE)/run.log 2>&1; \
	if grep -q '^coef_reset_tb PASS' $(RS_BEFORE)/run.log; then echo "respin-reset-before: FAIL, the bench passed release 1.7's reset"; exit 1; fi; \
	if ! grep -q '^coef_reset_tb FAIL' $(RS_BEFORE)/run.log || ! grep -q 'ERROR csb0/web0 00 at the falling edge, 11 at the rising edge' $(RS_BEFORE)/run.log; then \
	  echo "respin-reset-before: FAIL, the bench did not end on moving controls"; tail -5 $(RS_BEFORE)/run.log; exit 1; fi
	@grep 'ERROR\|FAIL' $(RS_BEFORE)/run.log
	@echo "respin-reset-before: the reset bench fails on release 1.7's lane reset, as it must"

# the compact derivative (release 1.5): ECO 1's netlist laid out by the full flow on the shorter die
# of flow/compact/config.mk, in flow variant compact
CMP_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/compact
CMP_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/compact
CMP_LOGS    := $(FB)/compact
CMP_FINAL   := $(CURDIR)/build/demod_lane_compact
CMP_DIR     := $(CURDIR)/flow/compact

CMP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CMP_DIR)/config.mk \
           FLOW_BUILD=$(FB) FLOW_VARIANT=compact COMPACT_NETLIST=$(ECO_SYN)/demod_lane.v \
           OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_NUM_CORES) PDK_ROOT=$(PDK_ROOT)

# $(call cmp_stage,LOG,TARGETS): run flow targets in the variant, with the errors shown on failure
define cmp_stage
	@mkdir -p $(CMP_LOGS)
	$(CMP_ORFS) $(2) > $(CMP_LOGS)/$(1).log 2>&1 || { grep -E 'ERROR|Error' $(CMP_LOGS)/$(1).log | tail -20; exit 1; }
endef

CMP_FLOORPLAN_INPUTS := $(CMP_DIR)/config.mk $(CMP_DIR)/keep_observers.tcl $(CMP_DIR)/scan_replace.tcl $(FLOORPLAN_INPUTS) $(CURDIR)/flow/floorplan.tcl
CMP_PLACE_INPUTS     := $(addprefix $(CMP_DIR)/,port_registers.tcl post_global_place.tcl) $(PLACE_INPUTS)
CMP_CTS_INPUTS       := $(addprefix $(CMP_DIR)/,clock_tree.tcl post_cts.tcl) $(CTS_INPUTS)

$(STAMPS)/compact-floorplan.sha: $(STAMPS)/eco1-synth.sha FORCE
	$(call stamp,$(STAMPS)/eco1-synth.sha $(SDC_FILE) $(MACRO_LIBS) $(MACRO_LEFS) $(CMP_FLOORPLAN_INPUTS),compact-floorplan-1)

$(STAMPS)/compact-place.sha: $(STAMPS)/compact-floorplan.sha FORCE
	$(call stamp,$(STAMPS)/compact-floorplan.sha $(CMP_PLACE_INPUTS),compact-place-1)

$(STAMPS)/compact-cts.sha: $(STAMPS)/compact-place.sha FORCE
	$(call stamp,$(STAMPS)/compact-place.sha $(CMP_CTS_INPUTS),compact-cts-1)

$(STAMPS)/compact-grt.sha: $(STAMPS)/compact-cts.sha FORCE
	$(call stamp,$(STAMPS)/compact-cts.sha $(GRT_INPUTS),compact-grt-1)

$(STAMPS)/compact-route.sha: $(STAMPS)/compact-grt.sha FORCE
	$(call stamp,$(STAMPS)/compact-grt.sha $(ROUTE_INPUTS),compact-route-1)

$(STAMPS)/compact-eco.sha: $(STAMPS)/compact-route.sha FORCE
	$(call stamp,$(STAMPS)/compact-route.sha $(ECO_INPUTS) $(CMP_DIR)/trim.tcl,compact-eco-1)

$(STAMPS)/compact-fill.sha: $(STAMPS)/compact-eco.sha FORCE | $(KIT)/sky130hd.lyt
	$(call stamp,$(STAMPS)/compact-eco.sha $(FILL_INPUTS),compact-fill-1)

$(CMP_RESULTS)/2_floorplan.odb: $(STAMPS)/compact-floorplan.sha | $(ECO_SYN)/demod_lane.v $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(CMP_RESULTS) $(CMP_REPORTS)
	mkdir -p $(CMP_RESULTS)
	cp $(ECO_SYN)/demod_lane.v $(CMP_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(CMP_RESULTS)/1_2_yosys.sdc
	$(call cmp_stage,floorplan,do-1_synth do-floorplan)
	@test -f $(CMP_RESULTS)/2_floorplan.def

$(CMP_RESULTS)/3_place.odb: $(STAMPS)/compact-place.sha | $(CMP_RESULTS)/2_floorplan.odb
	rm -f $(CMP_RESULTS)/3_* $(CMP_RESULTS)/4_* $(CMP_RESULTS)/5_* $(CMP_RESULTS)/6_*
	$(call cmp_stage,place,do-place)
	@test -f $(CMP_RESULTS)/3_place.def

$(CMP_RESULTS)/4_cts.odb: $(STAMPS)/compact-cts.sha | $(CMP_RESULTS)/3_place.odb
	rm -f $(CMP_RESULTS)/4_* $(CMP_RESULTS)/5_* $(CMP_RESULTS)/6_*
	$(call cmp_stage,cts,do-cts)
	@test -f $(CMP_RESULTS)/4_cts.def

$(CMP_RESULTS)/5_1_grt.odb: $(STAMPS)/compact-grt.sha | $(CMP_RESULTS)/4_cts.odb
	rm -f $(CMP_RESULTS)/5_* $(CMP_RESULTS)/6_*
	$(call cmp_stage,grt,do-5_1_grt)
	@test -f $(CMP_RESULTS)/5_1_grt.def

$(CMP_RESULTS)/5_2_drt.odb: $(STAMPS)/compact-route.sha | $(CMP_RESULTS)/5_1_grt.odb
	rm -f $(CMP_RESULTS)/5_2_* $(CMP_RESULTS)/5_3_* $(CMP_RESULTS)/6_*
	$(call cmp_stage,route,do-5_2_route)
	mv $(CMP_RESULTS)/5_2_route.odb $(CMP_RESULTS)/5_2_drt.odb
	mv $(CMP_RESULTS)/5_2_route.def $(CMP_RESULTS)/5_2_drt.def

$(CMP_RESULTS)/5_2_route.odb: $(STAMPS)/compact-eco.sha | $(CMP_RESULTS)/5_2_drt.odb
	rm -f $(CMP_RESULTS)/5_2_route.* $(CMP_RESULTS)/5_3_* $(CMP_RESULTS)/6_*
	RESULTS_DIR=$(CMP_RESULTS) REPORTS_DIR=$(CMP_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(CMP_LOGS)/eco.log 2>&1 || { tail -20 $(CMP_LOGS)/eco.log; exit 1; }
	RESULTS_DIR=$(CMP_RESULTS) REPORTS_DIR=$(CMP_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	ECO_START=5_2_route ECO_STEP=$(CMP_DIR)/trim.tcl \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(CMP_LOGS)/trim.log 2>&1 || { tail -20 $(CMP_LOGS)/trim.log; exit 1; }
	@test -f $(CMP_RESULTS)/5_2_route.def

$(CMP_RESULTS)/6_final.gds: $(STAMPS)/compact-fill.sha | $(CMP_RESULTS)/5_2_route.odb
	rm -f $(CMP_RESULTS)/5_3_* $(CMP_RESULTS)/5_route.* $(CMP_RESULTS)/6_*
	$(call cmp_stage,final,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call cmp_stage,gds,KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds)
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(CMP_LOGS)/gds_finish.log 2>&1 || { tail -5 $(CMP_LOGS)/gds_finish.log; exit 1; }

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-eco compact-fill compact-final
compact-floorplan: $(CMP_RESULTS)/2_floorplan.odb
compact-place: $(CMP_RESULTS)/3_place.odb
compact-cts: $(CMP_RESULTS)/4_cts.odb
compact-grt: $(CMP_RESULTS)/5_1_grt.odb
compact-route: $(CMP_RESULTS)/5_2_drt.odb
compact-eco: $(CMP_RESULTS)/5_2_route.odb
compact-fill: $(CMP_RESULTS)/6_final.gds

compact-final: $(CMP_RESULTS)/6_final.gds
	@mkdir -p $(CMP_FINAL)/final $(CMP_FINAL)/synth
	cp $(ECO_SYN)/demod_lane.v $(CMP_FINAL)/synth/demod_lane.v
	cp $(CMP_RESULTS)/6_final.odb $(CMP_FINAL)/final/demod_lane.odb
	cp $(CMP_RESULTS)/6_final.def $(CMP_FINAL)/final/demod_lane.def
	cp $(CMP_RESULTS)/6_final.v $(CMP_FINAL)/final/demod_lane.v
	cp $(CMP_RESULTS)/6_final.gds $(CMP_FINAL)/final/demod_lane.gds
	cp $(CMP_RESULTS)/demod_lane.pins.csv $(CMP_FINAL)/final/demod_lane.pins.csv
	cp $(CMP_RESULTS)/6_final.spef $(CMP_FINAL)/final/demod_lane.spef

# picture of the derivative's routed layout
.PHONY: compact-image
compact-image: $(CMP_RESULTS)/6_final.gds
	@mkdir -p $(CMP_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(CMP_RESULTS)/6_final.def IMAGE_PNG=$(CMP_FINAL)/compact.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(CMP_FINAL)/image.log 2>&1 || { tail -5 $(CMP_FINAL)/image.log; exit 1; }

# the derivative keeps release 1.4's pin file, byte for byte
.PHONY: compact-pins
compact-pins: $(CMP_RESULTS)/2_floorplan.odb
	@cmp $(CMP_RESULTS)/demod_lane.pins.csv $(CURDIR)/views/demod_lane.pins.csv && \
	  echo "compact-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)"

# the 85 MHz speed grade (release 1.6): ECO 1's RTL on a patched copy of its own, synthesised against
# the grade's SDC and laid out by the full flow on the compact outline, in flow variant 85mhz
GR_BUILD   := $(CURDIR)/build/85mhz
GR_TREE    := $(GR_BUILD)/tree
GR_SYN     := $(GR_BUILD)/synth
GR_SDC     := $(CURDIR)/constraints/demod_lane_85mhz.sdc
GR_TIMING_SDC := $(GR_SDC) $(MACRO_PIN_SDC)
GR_PATCHES := $(sort $(wildcard $(CURDIR)/85mhz/*.patch))
GR_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/85mhz
GR_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/85mhz
GR_LOGS    := $(FB)/85mhz
GR_FINAL   := $(CURDIR)/build/demod_lane_85mhz
GR_DIR     := $(CURDIR)/flow/85mhz
GR_CONFIG  := signoff/demod_lane_85mhz.toml

$(STAMPS)/85mhz-tree.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(GR_PATCHES),85mhz-tree-1)

# patched copy: ECO 1's patches, then the grade's; its design description runs clk_lane at 11.764 ns
# on the grade's SDC
$(GR_BUILD)/design.json: $(STAMPS)/85mhz-tree.sha
	rm -rf $(GR_TREE)
	mkdir -p $(GR_TREE)
	tar cf - rtl tb tests model design.json | tar xf - -C $(GR_TREE)
	for patch in $(ECO_PATCHES) $(GR_PATCHES); do patch -s -p1 -d $(GR_TREE) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
	  d = json.load(open("design.json")); tree = "build/85mhz/tree/"; \
	  d["files"] = [tree + f for f in d["files"]]; \
	  d["bench"]["files"] = [tree + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [tree + f for f in d["bench"]["inc"]]; \
	  lane = [c for c in d["clocks"] if c["port"] == "clk_lane"][0]; \
	  lane["period_ns"] = lane["target_ns"] = 11.764; \
	  d["flow"]["sdc"] = ["constraints/demod_lane_85mhz.sdc"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

GR_RTL = $(sort $(wildcard $(GR_TREE)/rtl/*.sv))

# synthesis follows the patched RTL and the grade's SDC alone
$(STAMPS)/85mhz-synth.sha: $(GR_BUILD)/design.json FORCE | $(MACRO_LIBS) $(MACRO_LEFS)
	@test -n "$(GR_RTL)" || { echo "85mhz-synth: no RTL in $(GR_TREE)"; exit 1; }
	$(call stamp,$(GR_RTL) $(GR_SDC) $(CURDIR)/tools/synth.tcl $(SLOW_LIB) $(MACRO_LIBS),IQ_W=$(IQ_W))

$(GR_SYN)/demod_lane.v: $(STAMPS)/85mhz-synth.sha $(GR_BUILD)/design.json
	@mkdir -p $(GR_SYN)
	SYNTH_OUT=$(GR_SYN) SYNTH_RTL="$(GR_RTL)" SYNTH_LIBRARY_FILES= SDC_FILE=$(GR_SDC) NUM_CORES=$(FLOW_NUM_CORES) \
	  gatesyn tools/synth.tcl > $(GR_SYN)/synth.log 2>&1 || { tail -30 $(GR_SYN)/synth.log; exit 1; }
	@grep -q 'enable_observed' $@

GR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GR_DIR)/config.mk \
          FLOW_BUILD=$(FB) GRADE_NETLIST=$(GR_SYN)/demod_lane.v GRADE_SDC=$(GR_SDC) \
          OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(FLOW_NUM_CORES) PDK_ROOT=$(PDK_ROOT)

# $(call gr_stage,LOG,TARGETS): run flow targets in the variant, with the errors shown on failure
define gr_stage
	@mkdir -p $(GR_LOGS)
	$(GR_ORFS) $(2) > $(GR_LOGS)/$(1).log 2>&1 || { grep -E 'ERROR|Error' $(GR_LOGS)/$(1).log | tail -20; exit 1; }
endef

GR_FLOORPLAN_INPUTS  := $(GR_DIR)/config.mk $(CMP_FLOORPLAN_INPUTS)
GR_PLACE_INPUTS      := $(CMP_PLACE_INPUTS)
GR_CTS_INPUTS        := $(addprefix $(GR_DIR)/,post_cts.tcl port_paths.tcl) $(CMP_CTS_INPUTS)
GR_ECO_INPUTS        := $(ECO_INPUTS) $(CMP_DIR)/trim.tcl $(addprefix $(GR_DIR)/,trim.tcl port_paths.tcl)

$(STAMPS)/85mhz-floorplan.sha: $(STAMPS)/85mhz-synth.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-synth.sha $(GR_SDC) $(MACRO_LIBS) $(MACRO_LEFS) $(GR_FLOORPLAN_INPUTS),85mhz-floorplan-1)

$(STAMPS)/85mhz-place.sha: $(STAMPS)/85mhz-floorplan.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-floorplan.sha $(GR_PLACE_INPUTS),85mhz-place-1)

$(STAMPS)/85mhz-cts.sha: $(STAMPS)/85mhz-place.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-place.sha $(GR_CTS_INPUTS),85mhz-cts-1)

$(STAMPS)/85mhz-grt.sha: $(STAMPS)/85mhz-cts.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-cts.sha $(GRT_INPUTS),85mhz-grt-1)

$(STAMPS)/85mhz-route.sha: $(STAMPS)/85mhz-grt.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-grt.sha $(ROUTE_INPUTS),85mhz-route-1)

$(STAMPS)/85mhz-eco.sha: $(STAMPS)/85mhz-route.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-route.sha $(GR_ECO_INPUTS),85mhz-eco-1)

$(STAMPS)/85mhz-fill.sha: $(STAMPS)/85mhz-eco.sha FORCE | $(KIT)/sky130hd.lyt
	$(call stamp,$(STAMPS)/85mhz-eco.sha $(FILL_INPUTS),85mhz-fill-1)

$(GR_RESULTS)/2_floorplan.odb: $(STAMPS)/85mhz-floorplan.sha | $(GR_SYN)/demod_lane.v $(MACRO_LIBS) $(MACRO_LEFS)
	rm -rf $(GR_RESULTS) $(GR_REPORTS)
	mkdir -p $(GR_RESULTS)
	cp $(GR_SYN)/demod_lane.v $(GR_RESULTS)/1_2_yosys.v
	cp $(GR_SDC) $(GR_RESULTS)/1_2_yosys.sdc
	$(call gr_stage,floorplan,do-1_synth do-floorplan)
	@test -f $(GR_RESULTS)/2_floorplan.def

$(GR_RESULTS)/3_place.odb: $(STAMPS)/85mhz-place.sha | $(GR_RESULTS)/2_floorplan.odb
	rm -f $(GR_RESULTS)/3_* $(GR_RESULTS)/4_* $(GR_RESULTS)/5_* $(GR_RESULTS)/6_*
	$(call gr_stage,place,do-place)
	@test -f $(GR_RESULTS)/3_place.def

$(GR_RESULTS)/4_cts.odb: $(STAMPS)/85mhz-cts.sha | $(GR_RESULTS)/3_place.odb
	rm -f $(GR_RESULTS)/4_* $(GR_RESULTS)/5_* $(GR_RESULTS)/6_*
	$(call gr_stage,cts,do-cts)
	@test -f $(GR_RESULTS)/4_cts.def

$(GR_RESULTS)/5_1_grt.odb: $(STAMPS)/85mhz-grt.sha | $(GR_RESULTS)/4_cts.odb
	rm -f $(GR_RESULTS)/5_* $(GR_RESULTS)/6_*
	$(call gr_stage,grt,do-5_1_grt)
	@test -f $(GR_RESULTS)/5_1_grt.def

$(GR_RESULTS)/5_2_drt.odb: $(STAMPS)/85mhz-route.sha | $(GR_RESULTS)/5_1_grt.odb
	rm -f $(GR_RESULTS)/5_2_* $(GR_RESULTS)/5_3_* $(GR_RESULTS)/6_*
	$(call gr_stage,route,do-5_2_route)
	mv $(GR_RESULTS)/5_2_route.odb $(GR_RESULTS)/5_2_drt.odb
	mv $(GR_RESULTS)/5_2_route.def $(GR_RESULTS)/5_2_drt.def

$(GR_RESULTS)/5_2_route.odb: $(STAMPS)/85mhz-eco.sha | $(GR_RESULTS)/5_2_drt.odb
	rm -f $(GR_RESULTS)/5_2_route.* $(GR_RESULTS)/5_3_* $(GR_RESULTS)/6_*
	RESULTS_DIR=$(GR_RESULTS) REPORTS_DIR=$(GR_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(GR_LOGS)/eco.log 2>&1 || { tail -20 $(GR_LOGS)/eco.log; exit 1; }
	RESULTS_DIR=$(GR_RESULTS) REPORTS_DIR=$(GR_REPORTS) PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	ECO_START=5_2_route ECO_STEP=$(GR_DIR)/trim.tcl \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(GR_LOGS)/trim.log 2>&1 || { tail -20 $(GR_LOGS)/trim.log; exit 1; }
	@test -f $(GR_RESULTS)/5_2_route.def

$(GR_RESULTS)/6_final.gds: $(STAMPS)/85mhz-fill.sha | $(GR_RESULTS)/5_2_route.odb
	rm -f $(GR_RESULTS)/5_3_* $(GR_RESULTS)/5_route.* $(GR_RESULTS)/6_*
	$(call gr_stage,final,do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call gr_stage,gds,KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds)
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(GR_LOGS)/gds_finish.log 2>&1 || { tail -5 $(GR_LOGS)/gds_finish.log; exit 1; }

.PHONY: 85mhz-tree 85mhz-synth 85mhz-floorplan 85mhz-place 85mhz-cts 85mhz-grt 85mhz-route 85mhz-eco 85mhz-fill 85mhz-final
85mhz-tree: $(GR_BUILD)/design.json
85mhz-synth: $(GR_SYN)/demod_lane.v
85mhz-floorplan: $(GR_RESULTS)/2_floorplan.odb
85mhz-place: $(GR_RESULTS)/3_place.odb
85mhz-cts: $(GR_RESULTS)/4_cts.odb
85mhz-grt: $(GR_RESULTS)/5_1_grt.odb
85mhz-route: $(GR_RESULTS)/5_2_drt.odb
85mhz-eco: $(GR_RESULTS)/5_2_route.odb
85mhz-fill: $(GR_RESULTS)/6_final.gds

85mhz-final: $(GR_RESULTS)/6_final.gds
	@mkdir -p $(GR_FINAL)/final $(GR_FINAL)/synth
	cp $(GR_SYN)/demod_lane.v $(GR_FINAL)/synth/demod_lane.v
	cp $(GR_RESULTS)/6_final.odb $(GR_FINAL)/final/demod_lane.odb
	cp $(GR_RESULTS)/6_final.def $(GR_FINAL)/final/demod_lane.def
	cp $(GR_RESULTS)/6_final.v $(GR_FINAL)/final/demod_lane.v
	cp $(GR_RESULTS)/6_final.gds $(GR_FINAL)/final/demod_lane.gds
	cp $(GR_RESULTS)/demod_lane.pins.csv $(GR_FINAL)/final/demod_lane.pins.csv
	cp $(GR_RESULTS)/6_final.spef $(GR_FINAL)/final/demod_lane.spef

# picture of the grade's routed layout
.PHONY: 85mhz-image
85mhz-image: $(GR_RESULTS)/6_final.gds
	@mkdir -p $(GR_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(GR_RESULTS)/6_final.def IMAGE_PNG=$(GR_FINAL)/85mhz.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(GR_FINAL)/image.log 2>&1 || { tail -5 $(GR_FINAL)/image.log; exit 1; }

# the grade keeps release 1.4's pin file, byte for byte
.PHONY: 85mhz-pins
85mhz-pins: $(GR_RESULTS)/2_floorplan.odb
	@cmp $(GR_RESULTS)/demod_lane.pins.csv $(CURDIR)/views/demod_lane.pins.csv && \
	  echo "85mhz-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)"

# ECO 1 (release 1.3) on the routed database of release 1.2: clock-gate enables tested by scan
# capture. The RTL and test changes are patches in eco/, applied to a copy; the layout change is
# eco/layout.tcl on the base's routed database.
ECO_BUILD   := $(CURDIR)/build/eco1
ECO_TREE    := $(ECO_BUILD)/tree
ECO_SYN     := $(ECO_BUILD)/synth
ECO_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/eco1
ECO_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/eco1
ECO_FINAL   := $(CURDIR)/build/demod_lane_eco1
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SOURCES := $(sort $(wildcard $(CURDIR)/rtl/*.sv $(CURDIR)/tb/*.sv $(CURDIR)/tb/*.svh $(CURDIR)/tb/*.sh \
                 $(CURDIR)/tb/models/*.v $(CURDIR)/tests/unit/* $(CURDIR)/model/*.py)) $(CURDIR)/design.json
ECO_LAYOUT_INPUTS := $(CURDIR)/eco/layout.tcl $(CURDIR)/tools/eco1.tcl $(CURDIR)/flow/fastroute.tcl \
                     $(CURDIR)/flow/padding.tcl
# new scan hops keep at least this much hold at the fast corner, above release 1.2's worst (0.128 ns)
ECO_HOLD_MARGIN ?= 0.15

$(STAMPS)/eco1-tree.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),eco1-tree-1)

# patched copy, and a design description that points at it
$(ECO_BUILD)/design.json: $(STAMPS)/eco1-tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar cf - rtl tb tests model design.json | tar xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
	  d = json.load(open("design.json")); tree = "build/eco1/tree/"; \
	  d["files"] = [tree + f for f in d["files"]]; \
	  d["bench"]["files"] = [tree + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [tree + f for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

ECO_RTL = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))

# synthesis and layout follow the patched RTL alone, so that a bench or test patch redoes neither
$(STAMPS)/eco1-synth.sha: $(ECO_BUILD)/design.json FORCE | $(MACRO_LIBS) $(MACRO_LEFS)
	@test -n "$(ECO_RTL)" || { echo "eco1-synth: no RTL in $(ECO_TREE)"; exit 1; }
	$(call stamp,$(ECO_RTL) $(SDC_FILE) $(CURDIR)/tools/synth.tcl $(SLOW_LIB) $(MACRO_LIBS),IQ_W=$(IQ_W))

$(ECO_SYN)/demod_lane.v: $(STAMPS)/eco1-synth.sha $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_SYN)
	SYNTH_OUT=$(ECO_SYN) SYNTH_RTL="$(ECO_RTL)" SYNTH_LIBRARY_FILES= NUM_CORES=$(FLOW_NUM_CORES) \
	  gatesyn tools/synth.tcl > $(ECO_SYN)/synth.log 2>&1 || { tail -30 $(ECO_SYN)/synth.log; exit 1; }
	@grep -q 'enable_observed' $@

# layout ECO on the base's routed database
$(STAMPS)/eco1-layout.sha: $(STAMPS)/eco.sha $(STAMPS)/eco1-synth.sha FORCE
	$(call stamp,$(STAMPS)/eco.sha $(STAMPS)/eco1-synth.sha $(ECO_LAYOUT_INPUTS),eco1-layout-1 margin=$(ECO_HOLD_MARGIN))

$(ECO_RESULTS)/5_2_route.odb: $(STAMPS)/eco1-layout.sha | $(RESULTS)/5_2_route.odb
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/demod_lane.pins.csv $(ECO_RESULTS)/
	BASE_RESULTS=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_REPORT=$(ECO_REPORTS)/eco1.txt \
	PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  laypnr -exit tools/eco1.tcl > $(FB)/eco1.log 2>&1 || { tail -20 $(FB)/eco1.log; exit 1; }
	@test -f $(ECO_RESULTS)/5_2_route.def

# fill, final report and GDS, as for the base, in a flow variant of their own
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_2_route.odb $(STAMPS)/fill.sha | $(KIT)/sky130hd.lyt
	rm -f $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco1 do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(FB)/eco1_final.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/eco1_final.log | tail -20; exit 1; }
	$(ORFS) FLOW_VARIANT=eco1 KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds > $(FB)/eco1_gds.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/eco1_gds.log | tail -20; exit 1; }
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(FB)/eco1_gds_finish.log 2>&1 || { tail -5 $(FB)/eco1_gds_finish.log; exit 1; }

# the unit benches on the patched copy
.PHONY: eco1-unit eco1-mutant-bench
eco1-unit: $(ECO_BUILD)/design.json
	cd $(ECO_TREE) && bash tests/unit/run_all.sh

# release 1.2's survivors on the patched copy, each reported by its assertion
eco1-mutant-bench: $(ECO_BUILD)/design.json
	cd $(ECO_TREE) && OUT=$(CURDIR)/build/eco1_mutant_bench bash tb/mutant_proofs/bench_mutants.sh

# pictures of the ECO layout: the whole block, and a close-up of u_sym port 1's gate with its
# observation flop, the macro's new clock buffer, the gate's output net and the macro's clock net
ECO_IMAGE_CELLS := u_sym.g_gate1.u_gate.u_cell u_sym.g_gate1.enable_observed$$_DFF_P_ eco1_macro_clkbuf_u_sym_g_gate1
ECO_IMAGE_NETS  := _000581_ eco1_macro_clock_u_sym_g_gate1
.PHONY: eco1-image
eco1-image: $(ECO_RESULTS)/6_final.gds
	$(IMAGE_ENV) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_BUILD)/eco1.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(ECO_BUILD)/image.log 2>&1 || { tail -5 $(ECO_BUILD)/image.log; exit 1; }
	$(IMAGE_ENV) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_BUILD)/eco1-close.png IMAGE_WIDTH=800 \
	  IMAGE_AREA="1130 470 1180 510" IMAGE_CELLS='$(ECO_IMAGE_CELLS)' IMAGE_NETS='$(ECO_IMAGE_NETS)' \
	  openroad -gui $(CURDIR)/tools/eco1_image.tcl > $(ECO_BUILD)/image-close.log 2>&1 || { tail -5 $(ECO_BUILD)/image-close.log; exit 1; }
	@grep -q 'eco1_image: 3 cells highlighted' $(ECO_BUILD)/image-close.log

.PHONY: eco1-tree eco1-synth eco1-layout eco1-fill eco1-final
eco1-tree: $(ECO_BUILD)/design.json
eco1-synth: $(ECO_SYN)/demod_lane.v
eco1-layout: $(ECO_RESULTS)/5_2_route.odb
eco1-fill: $(ECO_RESULTS)/6_final.gds

eco1-final: final $(ECO_RESULTS)/6_final.gds $(ECO_SYN)/demod_lane.v
	@mkdir -p $(ECO_FINAL)/final $(ECO_FINAL)/synth
	cp $(ECO_SYN)/demod_lane.v $(ECO_FINAL)/synth/demod_lane.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/final/demod_lane.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/final/demod_lane.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/final/demod_lane.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/final/demod_lane.gds
	cp $(ECO_RESULTS)/demod_lane.pins.csv $(ECO_FINAL)/final/demod_lane.pins.csv
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/final/demod_lane.spef
	cp $(ECO_REPORTS)/eco1.txt $(ECO_FINAL)/final/eco1.txt

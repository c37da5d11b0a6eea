CTS_INPUTS   := $(addprefix $(CURDIR)/flow/,clock_tree.tcl clock_balance.tcl post_cts.tcl padding.tcl)
GRT_INPUTS   := $(addprefix $(CURDIR)/flow/,global_route.tcl fastroute.tcl padding.tcl)
ROUTE_INPUTS := $(CURDIR)/flow/write_route_def.tcl
ECO_INPUTS   := $(addprefix $(CURDIR)/,flow/eco.tcl flow/clock_balance.tcl tools/eco.tcl)
FILL_INPUTS  := $(addprefix $(CURDIR)/flow/,fill_cells.tcl write_fill_def.tcl write_metal_fill_def.tcl gds_finish.py) \
                $(KIT)/sky130hd.lyt

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$(STAMPS)/place.sha $(CTS_INPUTS),cts-2)

$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$(STAMPS)/cts.sha $(GRT_INPUTS),grt-2)

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	$(call stamp,$(STAMPS)/grt.sha $(ROUTE_INPUTS),route-1)

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$(STAMPS)/route.sha $(ECO_INPUTS),eco-1)

$(STAMPS)/fill.sha: $(STAMPS)/eco.sha FORCE | $(KIT)/sky130hd.lyt
	$(call stamp,$(STAMPS)/eco.sha $(FILL_INPUTS),fill-1)

# KLayout technology file with the metal fill layers on the kit's fill datatype (28). The
# platform's settings name their own copy, so the GDS step gets this one on the command line.
$(KIT)/sky130hd.lyt: $(STAMPS)/kit.sha
	@mkdir -p $(@D)
	sed "s#layer_map('areaid.analog#layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'areaid.analog#" \
	  $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $@
	@grep -q "met5.FILL : 59/28" $@

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_*.odb $(RESULTS)/4_cts.def
	$(ORFS) do-cts > $(FB)/cts.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/cts.log | tail -20; exit 1; }
	@test -f $(RESULTS)/4_cts.def

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha | $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_*.def
	$(ORFS) do-5_1_grt > $(FB)/grt.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/grt.log | tail -20; exit 1; }
	@test -f $(RESULTS)/5_1_grt.def

# the router's own database is kept as 5_2_drt, and the ECO writes the 5_2_route that fill starts from
$(RESULTS)/5_2_drt.odb: $(STAMPS)/route.sha | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_*.odb $(RESULTS)/5_2_*.def $(RESULTS)/5_3_*
	$(ORFS) do-5_2_route > $(FB)/route.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/route.log | tail -20; exit 1; }
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_drt.odb
	mv $(RESULTS)/5_2_route.def $(RESULTS)/5_2_drt.def

$(RESULTS)/5_2_route.odb: $(STAMPS)/eco.sha | $(RESULTS)/5_2_drt.odb
	rm -f $(RESULTS)/5_2_route.* $(RESULTS)/5_3_*
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(ORFS_WORK)/reports/sky130hd/demod_lane/base PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(FLOW_NUM_CORES) laypnr -exit tools/eco.tcl > $(FB)/eco.log 2>&1 || { tail -20 $(FB)/eco.log; exit 1; }
	@test -f $(RESULTS)/5_2_route.def

$(RESULTS)/6_final.gds: $(STAMPS)/fill.sha | $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(FB)/final.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/final.log | tail -20; exit 1; }
	$(ORFS) KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds > $(FB)/gds.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/gds.log | tail -20; exit 1; }
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(FB)/gds_finish.log 2>&1 || { tail -5 $(FB)/gds_finish.log; exit 1; }

.PHONY: cts grt route eco fill
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_drt.odb
eco: $(RESULTS)/5_2_route.odb
fill: $(RESULTS)/6_final.gds

# the final views where the sign-off configuration and the view step read them
FINAL_OUT ?= $(CURDIR)/build/demod_lane
.PHONY: final
final: $(RESULTS)/6_final.gds
	@mkdir -p $(FINAL_OUT)/final $(FINAL_OUT)/synth
	cp $(SYN)/demod_lane.v $(FINAL_OUT)/synth/demod_lane.v
	cp $(RESULTS)/6_final.odb $(FINAL_OUT)/final/demod_lane.odb
	cp $(RESULTS)/6_final.def $(FINAL_OUT)/final/demod_lane.def
	cp $(RESULTS)/6_final.v $(FINAL_OUT)/final/demod_lane.v
	cp $(RESULTS)/6_final.gds $(FINAL_OUT)/final/demod_lane.gds
	cp $(RESULTS)/demod_lane.pins.csv $(FINAL_OUT)/final/demod_lane.pins.csv
	cp $(RESULTS)/6_final.spef $(FINAL_OUT)/final/demod_lane.spef

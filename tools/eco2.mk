# ECO 2 (release 1.4) on the routed database of release 1.3: the scan trunk inverters resized so
# that the lane tree meets its insertion in shift. Layout only; the netlist of ECO 1 stands.
ECO2_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/eco2
ECO2_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/eco2
ECO2_FINAL   := $(CURDIR)/build/demod_lane_eco2
ECO2_LAYOUT_INPUTS := $(CURDIR)/eco2/layout.tcl $(CURDIR)/tools/eco2.tcl $(CURDIR)/flow/fastroute.tcl

$(STAMPS)/eco2-layout.sha: $(STAMPS)/eco1-layout.sha FORCE
	$(call stamp,$(STAMPS)/eco1-layout.sha $(ECO2_LAYOUT_INPUTS),eco2-layout-1)

$(ECO2_RESULTS)/5_2_route.odb: $(STAMPS)/eco2-layout.sha | $(ECO_RESULTS)/5_2_route.odb
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/demod_lane.pins.csv $(ECO2_RESULTS)/
	START_RESULTS=$(ECO_RESULTS) RESULTS_DIR=$(ECO2_RESULTS) REPORTS_DIR=$(ECO2_REPORTS) ECO_REPORT=$(ECO2_REPORTS)/eco2.txt \
	PROJECT_DIR=$(CURDIR) FLOW_DIR=$(CURDIR)/flow NUM_CORES=$(FLOW_NUM_CORES) \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	  laypnr -exit tools/eco2.tcl > $(FB)/eco2.log 2>&1 || { tail -20 $(FB)/eco2.log; exit 1; }
	@test -f $(ECO2_RESULTS)/5_2_route.def

# fill, final report and GDS, as for the base, in a flow variant of their own
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_2_route.odb $(STAMPS)/fill.sha | $(KIT)/sky130hd.lyt
	rm -f $(ECO2_RESULTS)/5_3_* $(ECO2_RESULTS)/5_route.* $(ECO2_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=eco2 do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(FB)/eco2_final.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/eco2_final.log | tail -20; exit 1; }
	$(ORFS) FLOW_VARIANT=eco2 KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds > $(FB)/eco2_gds.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/eco2_gds.log | tail -20; exit 1; }
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(FB)/eco2_gds_finish.log 2>&1 || { tail -5 $(FB)/eco2_gds_finish.log; exit 1; }

.PHONY: eco2-layout eco2-fill eco2-final
eco2-layout: $(ECO2_RESULTS)/5_2_route.odb
eco2-fill: $(ECO2_RESULTS)/6_final.gds

# the netlist of synthesis is ECO 1's, since ECO 2 changes no logic
eco2-final: eco1-final $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_FINAL)/final $(ECO2_FINAL)/synth
	cp $(ECO_SYN)/demod_lane.v $(ECO2_FINAL)/synth/demod_lane.v
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/final/demod_lane.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/final/demod_lane.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/final/demod_lane.v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/final/demod_lane.gds
	cp $(ECO2_RESULTS)/demod_lane.pins.csv $(ECO2_FINAL)/final/demod_lane.pins.csv
	cp $(ECO2_RESULTS)/6_final.spef $(ECO2_FINAL)/final/demod_lane.spef
	cp $(ECO2_REPORTS)/eco2.txt $(ECO2_FINAL)/final/eco2.txt

# pictures of the ECO layout: the whole block, and the strip by the scan_clk pin with the four
# resized inverters and the nets on their pins
ECO2_IMAGE_CELLS := ctree_scan_clk_trunk0_0 ctree_scan_clk_trunk0_1 ctree_scan_clk_trunk1_0 ctree_scan_clk_trunk1_1
ECO2_IMAGE_NETS  := scan_clk ctree_scan_clk_trunk0_0_out ctree_scan_clk_trunk0_1_out ctree_scan_clk_trunk1_0_out \
                    ctree_scan_clk_trunk1_1_out
.PHONY: eco2-image
eco2-image: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(ECO2_RESULTS)/6_final.def IMAGE_PNG=$(ECO2_FINAL)/eco2.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(ECO2_FINAL)/image.log 2>&1 || { tail -5 $(ECO2_FINAL)/image.log; exit 1; }
	$(IMAGE_ENV) IMAGE_DEF=$(ECO2_RESULTS)/6_final.def IMAGE_PNG=$(ECO2_FINAL)/eco2-close.png IMAGE_WIDTH=300 \
	  IMAGE_AREA="0 1030 60 1280" IMAGE_CELLS='$(ECO2_IMAGE_CELLS)' IMAGE_NETS='$(ECO2_IMAGE_NETS)' \
	  openroad -gui $(CURDIR)/tools/eco1_image.tcl > $(ECO2_FINAL)/image-close.log 2>&1 || { tail -5 $(ECO2_FINAL)/image-close.log; exit 1; }
	@grep -q 'eco1_image: 4 cells highlighted' $(ECO2_FINAL)/image-close.log

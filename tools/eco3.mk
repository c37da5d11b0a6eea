# ECO 3 (release 1.7) on the routed database of the 85 MHz grade: the soft beat's two symbol fields
# swapped at the ports as a change in the metal layers alone. The RTL and test changes are patches
# in eco3/, applied to a copy of the grade's tree; the layout change is eco3/layout.tcl.
E3_BUILD   := $(CURDIR)/build/eco3
E3_TREE    := $(E3_BUILD)/tree
E3_SYN     := $(E3_BUILD)/synth
E3_PATCHES := $(sort $(wildcard $(CURDIR)/eco3/*.patch))
E3_RESULTS := $(ORFS_WORK)/results/sky130hd/demod_lane/eco3
E3_REPORTS := $(ORFS_WORK)/reports/sky130hd/demod_lane/eco3
E3_LOGS    := $(FB)/eco3
E3_FINAL   := $(CURDIR)/build/demod_lane_eco3
E3_CONFIG  := signoff/demod_lane_eco3.toml

$(STAMPS)/eco3-tree.sha: $(STAMPS)/85mhz-tree.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-tree.sha $(E3_PATCHES),eco3-tree-1)

# patched copy: the grade's tree, then ECO 3's patches; its design description is the grade's
$(E3_BUILD)/design.json: $(STAMPS)/eco3-tree.sha $(GR_BUILD)/design.json
	rm -rf $(E3_TREE)
	mkdir -p $(E3_TREE)
	tar cf - -C $(GR_TREE) . | tar xf - -C $(E3_TREE)
	for patch in $(E3_PATCHES); do patch -s -p1 -d $(E3_TREE) < $$patch || exit 1; done
	sed 's#build/85mhz/tree/#build/eco3/tree/#g' $(GR_BUILD)/design.json > $@
	@! grep -q 'build/85mhz/' $@

E3_RTL = $(sort $(wildcard $(E3_TREE)/rtl/*.sv))

# synthesis of the patched RTL by the locked script, against the grade's SDC
$(STAMPS)/eco3-synth.sha: $(E3_BUILD)/design.json FORCE | $(MACRO_LIBS) $(MACRO_LEFS)
	@test -n "$(E3_RTL)" || { echo "eco3-synth: no RTL in $(E3_TREE)"; exit 1; }
	$(call stamp,$(E3_RTL) $(GR_SDC) $(CURDIR)/tools/synth.tcl $(SLOW_LIB) $(MACRO_LIBS),IQ_W=$(IQ_W))

$(E3_SYN)/demod_lane.v: $(STAMPS)/eco3-synth.sha $(E3_BUILD)/design.json
	@mkdir -p $(E3_SYN)
	SYNTH_OUT=$(E3_SYN) SYNTH_RTL="$(E3_RTL)" SYNTH_LIBRARY_FILES= SDC_FILE=$(GR_SDC) NUM_CORES=$(FLOW_NUM_CORES) \
	  gatesyn tools/synth.tcl > $(E3_SYN)/synth.log 2>&1 || { tail -30 $(E3_SYN)/synth.log; exit 1; }
	@grep -q 'enable_observed' $@

.PHONY: eco3-tree eco3-synth
eco3-tree: $(E3_BUILD)/design.json
eco3-synth: $(E3_SYN)/demod_lane.v

# layout ECO on the grade's routed database: the port drivers reconnected, the 30 port nets routed
# in a scratch session that holds every other net's wiring, and their wires put into the database
E3_LAYOUT_INPUTS := $(addprefix $(CURDIR)/eco3/,layout.tcl route.tcl splice.tcl wire_ops.tcl)
E3_ENV = START_RESULTS=$(GR_RESULTS) RESULTS_DIR=$(E3_RESULTS) REPORTS_DIR=$(E3_REPORTS) ECO_REPORT=$(E3_REPORTS)/eco3.txt \
         NUM_CORES=$(FLOW_NUM_CORES)

$(STAMPS)/eco3-layout.sha: $(STAMPS)/85mhz-eco.sha FORCE
	$(call stamp,$(STAMPS)/85mhz-eco.sha $(E3_LAYOUT_INPUTS),eco3-layout-1)

$(E3_RESULTS)/5_2_route.odb: $(STAMPS)/eco3-layout.sha | $(GR_RESULTS)/5_2_route.odb $(MACRO_LEFS)
	rm -rf $(E3_RESULTS) $(E3_REPORTS)
	mkdir -p $(E3_RESULTS) $(E3_REPORTS) $(E3_LOGS)
	cp $(GR_RESULTS)/5_1_grt.sdc $(GR_RESULTS)/demod_lane.pins.csv $(E3_RESULTS)/
	$(E3_ENV) laypnr -exit eco3/layout.tcl > $(E3_LOGS)/reconnect.log 2>&1 || { tail -20 $(E3_LOGS)/reconnect.log; exit 1; }
	$(E3_ENV) laypnr -exit eco3/route.tcl > $(E3_LOGS)/route.log 2>&1 || { tail -20 $(E3_LOGS)/route.log; exit 1; }
	$(E3_ENV) laypnr -exit eco3/splice.tcl > $(E3_LOGS)/splice.log 2>&1 || { tail -20 $(E3_LOGS)/splice.log; exit 1; }
	@test -f $(E3_RESULTS)/5_2_route.def

# fill, final report and GDS as for the grade, in a flow variant of their own
$(E3_RESULTS)/6_final.gds: $(E3_RESULTS)/5_2_route.odb $(STAMPS)/85mhz-fill.sha | $(KIT)/sky130hd.lyt
	rm -f $(E3_RESULTS)/5_3_* $(E3_RESULTS)/5_route.* $(E3_RESULTS)/6_*
	$(GR_ORFS) FLOW_VARIANT=eco3 do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(E3_LOGS)/final.log 2>&1 || { grep -E 'ERROR|Error' $(E3_LOGS)/final.log | tail -20; exit 1; }
	$(GR_ORFS) FLOW_VARIANT=eco3 KLAYOUT_TECH_FILE=$(KIT)/sky130hd.lyt do-gds > $(E3_LOGS)/gds.log 2>&1 || { grep -E 'ERROR|Error' $(E3_LOGS)/gds.log | tail -20; exit 1; }
	klayout -b -rd gds=$@ -r $(CURDIR)/flow/gds_finish.py > $(E3_LOGS)/gds_finish.log 2>&1 || { tail -5 $(E3_LOGS)/gds_finish.log; exit 1; }

.PHONY: eco3-layout eco3-fill eco3-final
eco3-layout: $(E3_RESULTS)/5_2_route.odb
eco3-fill: $(E3_RESULTS)/6_final.gds

eco3-final: $(E3_SYN)/demod_lane.v $(E3_RESULTS)/6_final.gds
	@mkdir -p $(E3_FINAL)/final $(E3_FINAL)/synth
	cp $(E3_SYN)/demod_lane.v $(E3_FINAL)/synth/demod_lane.v
	cp $(E3_RESULTS)/6_final.odb $(E3_FINAL)/final/demod_lane.odb
	cp $(E3_RESULTS)/6_final.def $(E3_FINAL)/final/demod_lane.def
	cp $(E3_RESULTS)/6_final.v $(E3_FINAL)/final/demod_lane.v
	cp $(E3_RESULTS)/6_final.gds $(E3_FINAL)/final/demod_lane.gds
	cp $(E3_RESULTS)/demod_lane.pins.csv $(E3_FINAL)/final/demod_lane.pins.csv
	cp $(E3_RESULTS)/6_final.spef $(E3_FINAL)/final/demod_lane.spef
	cp $(E3_REPORTS)/eco3.txt $(E3_FINAL)/final/eco3.txt

# pictures of the ECO's routed layout: the whole block, and the west edge by the m_data pins with
# the 30 reconnected cells and the nets routed again
.PHONY: eco3-image eco3-pins
eco3-image: $(E3_RESULTS)/6_final.gds
	@mkdir -p $(E3_FINAL)
	$(IMAGE_ENV) IMAGE_DEF=$(E3_RESULTS)/6_final.def IMAGE_PNG=$(E3_FINAL)/eco3.png IMAGE_WIDTH=400 IMAGE_WIRES=1 \
	  openroad -exit $(CURDIR)/flow/save_image.tcl > $(E3_FINAL)/image.log 2>&1 || { tail -5 $(E3_FINAL)/image.log; exit 1; }
	$(IMAGE_ENV) IMAGE_DEF=$(E3_RESULTS)/6_final.def IMAGE_PNG=$(E3_FINAL)/eco3-close.png IMAGE_WIDTH=400 \
	  IMAGE_AREA="0 860 160 1000" IMAGE_CELLS="$$(sed -n 's#^reconnected \([^/]*\)/.*#\1#p' $(E3_REPORTS)/eco3.txt)" \
	  IMAGE_NETS="$$(cat $(E3_RESULTS)/eco3_nets.txt)" \
	  openroad -gui $(CURDIR)/tools/eco1_image.tcl > $(E3_FINAL)/image-close.log 2>&1 || { tail -5 $(E3_FINAL)/image-close.log; exit 1; }
	@grep -q 'eco1_image: 30 cells highlighted' $(E3_FINAL)/image-close.log

# ECO 3 keeps release 1.4's pin file, byte for byte
eco3-pins: $(E3_RESULTS)/6_final.gds
	@cmp $(E3_RESULTS)/demod_lane.pins.csv $(CURDIR)/views/demod_lane.pins.csv && \
	  echo "eco3-pins: the pin file equals release 1.4's (views/demod_lane.pins.csv)"

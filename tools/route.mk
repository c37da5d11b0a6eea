# Clock tree to GDS with the flow's own steps, included by the top Makefile after flow.mk:
# the clock tree (flow.mk's cts), global and detailed route, fill, the final report and the GDS
# merge; the final database, DEF, netlist, SPEF and GDS are then copied to build/demod_lane/final
# and build/demod_lane/synth, the paths the sign-off configuration reads.

ROUTE_INPUTS := $(CURDIR)/flow/config.mk

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$(STAMPS)/cts.sha $(ROUTE_INPUTS),route-1)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/6_*
	$(ORFS) do-route > $(FB)/route.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/route.log | tail -20; exit 1; }

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish > $(FB)/finish.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/finish.log | tail -20; exit 1; }
	$(ORFS) do-gds > $(FB)/gds.log 2>&1 || { grep -E 'ERROR|Error' $(FB)/gds.log | tail -20; exit 1; }
	@test -f $@

FINAL_OUT := $(CURDIR)/build/demod_lane
.PHONY: route final
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
	@mkdir -p $(FINAL_OUT)/final $(FINAL_OUT)/synth
	cp $(SYN)/demod_lane.v $(FINAL_OUT)/synth/demod_lane.v
	cp $(RESULTS)/6_final.odb $(FINAL_OUT)/final/demod_lane.odb
	cp $(RESULTS)/6_final.def $(FINAL_OUT)/final/demod_lane.def
	cp $(RESULTS)/6_final.v $(FINAL_OUT)/final/demod_lane.v
	cp $(RESULTS)/6_final.gds $(FINAL_OUT)/final/demod_lane.gds
	cp $(RESULTS)/demod_lane.pins.csv $(FINAL_OUT)/final/demod_lane.pins.csv
	-cp $(RESULTS)/6_final.spef $(FINAL_OUT)/final/demod_lane.spef

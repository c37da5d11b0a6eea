# Hand-off views of the routed lane, included by the top Makefile: the LEF abstract, a Liberty
# timing model per mode and corner, the netlist, SPEF, the resolved SDC per mode and corner, the
# GDS and the pin file, all in build/views/. Each view is written by laypnr in a session of its own.

VIEWS      := $(CURDIR)/build/views
FINAL_DIR  ?= $(CURDIR)/build/demod_lane/final
FINAL_ODB  ?= $(FINAL_DIR)/demod_lane.odb
FINAL_GDS  ?= $(FINAL_DIR)/demod_lane.gds
PIN_FILE   ?= $(FINAL_DIR)/demod_lane.pins.csv
VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff

$(VIEWS)/demod_lane.%.lib: $(FINAL_ODB) $(CURDIR)/tools/views.tcl $(CURDIR)/constraints/demod_lane.sdc
	@mkdir -p $(VIEWS)
	VIEW_ODB=$(FINAL_ODB) VIEW_MODE=$(word 1,$(subst ., ,$*)) VIEW_CORNER=$(word 2,$(subst ., ,$*)) \
	VIEW_OUT=$(VIEWS) MACRO_LIBS="$(MACRO_LIBS)" SDC_FILE=$(SDC_FILE) \
	laypnr -exit $(CURDIR)/tools/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

.PHONY: views
views: $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/demod_lane.$(m).$(c).lib))
	cp $(FINAL_GDS) $(VIEWS)/demod_lane.gds
	cp $(PIN_FILE) $(VIEWS)/demod_lane.pins.csv
	@ls $(VIEWS)

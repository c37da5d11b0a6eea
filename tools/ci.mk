# the compact derivative in CI: its flow through global placement with the floorplan check, the
# early sign-off and the equivalence of the placed netlist to ECO 1's patched RTL
CMP_CONFIG := signoff/demod_lane_compact.toml

.PHONY: compact-check-floorplan
compact-check-floorplan: $(CMP_RESULTS)/3_place.odb
	@mkdir -p $(CMP_LOGS)
	CHECK_OUTLINE=compact CHECK_DEF=$(CMP_RESULTS)/3_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=$(CMP_DIR)/config.mk \
	CHECK_ROUTE=$(CURDIR)/flow/fastroute.tcl \
	CHECK_SYNTH_AREA=$$(awk '$$NF == "cells" {print $$2; exit}' $(ECO_SYN)/cell_usage.txt) \
	openroad -exit $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)' | tee $(CMP_LOGS)/check_floorplan.txt
	@grep -q '^check_floorplan: all checks passed' $(CMP_LOGS)/check_floorplan.txt

.PHONY: compact-early
compact-early: $(CMP_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CMP_CONFIG) --early $(CMP_RESULTS)/3_place.def --out build/signoff/compact_early -j $(EARLY_JOBS)

CMP_EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck_compact
$(CMP_EQ)/in/net.v: $(CMP_RESULTS)/3_place.odb
	$(call eq_netlist,$(CMP_RESULTS)/3_place.v)

$(CMP_EQ)/in/ref.v: $(ECO_SYN)/demod_lane.v
	$(call eq_reference,$(CMP_EQ),$(ECO_RTL))

.PHONY: compact-eqcheck
compact-eqcheck: $(CMP_EQ)/in/net.v $(CMP_EQ)/in/ref.v
	$(call eq_prove,$(CMP_EQ),$(ECO_SYN)/stages)

.PHONY: compact-ci-place compact-ci-flow
compact-ci-place: $(CMP_RESULTS)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-check-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-early

compact-ci-flow: compact-ci-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) compact-eqcheck

# the 85 MHz grade in CI: its own lock, design and bench checks (its clk_lane period differs), and
# its flow through global placement with the floorplan check, the pin file, the early sign-off and
# the equivalence of the placed netlist to its patched RTL
.PHONY: 85mhz-function 85mhz-check-floorplan 85mhz-early 85mhz-eqcheck
85mhz-function: 85mhz-tree
	$(SIGNOFF) run $(GR_CONFIG) --only lock,design,bench --out build/signoff/85mhz_function -j $(JOBS)

85mhz-check-floorplan: $(GR_RESULTS)/3_place.odb
	@mkdir -p $(GR_LOGS)
	CHECK_OUTLINE=compact CHECK_DEF=$(GR_RESULTS)/3_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=$(GR_DIR)/config.mk \
	CHECK_ROUTE=$(CURDIR)/flow/fastroute.tcl \
	CHECK_SYNTH_AREA=$$(awk '$$NF == "cells" {print $$2; exit}' $(GR_SYN)/cell_usage.txt) \
	openroad -exit $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)' | tee $(GR_LOGS)/check_floorplan.txt
	@grep -q '^check_floorplan: all checks passed' $(GR_LOGS)/check_floorplan.txt

85mhz-early: $(GR_RESULTS)/3_place.odb
	$(SIGNOFF) run $(GR_CONFIG) --early $(GR_RESULTS)/3_place.def --out build/signoff/85mhz_early -j $(EARLY_JOBS)

GR_EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck_85mhz
$(GR_EQ)/in/net.v: $(GR_RESULTS)/3_place.odb
	$(call eq_netlist,$(GR_RESULTS)/3_place.v)

$(GR_EQ)/in/ref.v: $(GR_SYN)/demod_lane.v
	$(call eq_reference,$(GR_EQ),$(GR_RTL))

85mhz-eqcheck: $(GR_EQ)/in/net.v $(GR_EQ)/in/ref.v
	$(call eq_prove,$(GR_EQ),$(GR_SYN)/stages)

# ECO 3 in CI: its lock, design and bench checks on its patched copy, and the equivalence of the
# patched RTL's synthesis to that RTL
.PHONY: eco3-function eco3-eqcheck
eco3-function: eco3-tree
	$(SIGNOFF) run $(E3_CONFIG) --only lock,design,bench --out build/signoff/eco3_function -j $(JOBS)

E3_EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck_eco3
# the synthesised netlist lists its ports on one line, so scan_out is taken off there
$(E3_EQ)/in/net.v: $(E3_SYN)/demod_lane.v
	@mkdir -p $(@D)
	sed -e 's/, scan_in, scan_out);$$/, scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' $< > $@
	@grep -q '^  wire \[15:0\] scan_out;' $@ && ! grep -q 'scan_in, scan_out);' $@

$(E3_EQ)/in/ref.v: $(E3_SYN)/demod_lane.v
	$(call eq_reference,$(E3_EQ),$(E3_RTL))

eco3-eqcheck: $(E3_EQ)/in/net.v $(E3_EQ)/in/ref.v
	$(call eq_prove,$(E3_EQ),$(E3_SYN)/stages)

# the respin in CI: its lock, design and bench checks on its patched copy at the grade's period, and
# its flow through global placement with the floorplan check on its own outline, the pin file, the
# early sign-off and the equivalence of the placed netlist to its patched RTL
.PHONY: respin-function respin-check-floorplan respin-early respin-eqcheck
respin-function: respin-tree
	$(SIGNOFF) run $(RS_CONFIG) --only lock,design,bench --out build/signoff/respin_function -j $(JOBS)

respin-check-floorplan: $(RS_RESULTS)/3_place.odb
	@mkdir -p $(RS_LOGS)
	CHECK_OUTLINE=respin CHECK_DEF=$(RS_RESULTS)/3_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=$(RS_DIR)/config.mk \
	CHECK_ROUTE=$(CURDIR)/flow/fastroute.tcl \
	CHECK_SYNTH_AREA=$$(awk '$$NF == "cells" {print $$2; exit}' $(RS_SYN)/cell_usage.txt) \
	openroad -exit $(CURDIR)/scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check_floorplan|Error)' | tee $(RS_LOGS)/check_floorplan.txt
	@grep -q '^check_floorplan: all checks passed' $(RS_LOGS)/check_floorplan.txt

respin-early: $(RS_RESULTS)/3_place.odb
	$(SIGNOFF) run $(RS_CONFIG) --early $(RS_RESULTS)/3_place.def --out build/signoff/respin_early -j $(EARLY_JOBS)

RS_EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck_respin
$(RS_EQ)/in/net.v: $(RS_RESULTS)/3_place.odb
	$(call eq_netlist,$(RS_RESULTS)/3_place.v)

$(RS_EQ)/in/ref.v: $(RS_SYN)/demod_lane.v
	$(call eq_reference,$(RS_EQ),$(RS_RTL))

respin-eqcheck: $(RS_EQ)/in/net.v $(RS_EQ)/in/ref.v
	$(call eq_prove,$(RS_EQ),$(RS_SYN)/stages)

# the synthesised netlist against the same RTL; it lists its ports on one line, so scan_out is taken
# off there
RS_SYN_EQ := $(shell mkdir -p $(FB) && cd $(FB) && pwd -P)/eqcheck_respin_synth
$(RS_SYN_EQ)/in/net.v: $(RS_SYN)/demod_lane.v
	@mkdir -p $(@D)
	sed -e 's/, scan_in, scan_out);$$/, scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' $< > $@
	@grep -q '^  wire \[15:0\] scan_out;' $@ && ! grep -q 'scan_in, scan_out);' $@

$(RS_SYN_EQ)/in/ref.v: $(RS_SYN)/demod_lane.v
	$(call eq_reference,$(RS_SYN_EQ),$(RS_RTL))

.PHONY: respin-synth-eqcheck
respin-synth-eqcheck: $(RS_SYN_EQ)/in/net.v $(RS_SYN_EQ)/in/ref.v
	$(call eq_prove,$(RS_SYN_EQ),$(RS_SYN)/stages)

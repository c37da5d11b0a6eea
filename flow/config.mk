export DESIGN_NAME     = demod_lane
export DESIGN_NICKNAME = demod_lane
export PLATFORM        = sky130hd
PROJECT_DIR           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR        = $(PROJECT_DIR)/flow
export WORK_HOME       = $(FLOW_BUILD)/orfs

export SDC_FILE            = $(PROJECT_DIR)/constraints/demod_lane.sdc
export PROJECT_SDC         = $(SDC_FILE)
export VERILOG_FILES       = $(PROJECT_DIR)/rtl/demod_lane.sv
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/demod_lane.v

# corners and views
# the macros have a typical view only, which serves both corners and is derated 10% in the SDC.
# It is a run-time copy without the 0.04 ns input slew limit.
KIT_DIR                 = $(FLOW_BUILD)/kit
MACRO_LIBS              = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                          $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)
export FAST_LIB_FILES   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export ADDITIONAL_LEFS  = $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                          $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_GDS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                          $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# latches and scan flops come only from the scan scripts
export DONT_USE_CELLS  += sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* \
                          sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn* \
                          sky130_fd_sc_hd__edfxbp* sky130_fd_sc_hd__sdfbb* sky130_fd_sc_hd__sedfxbp*

# floorplan
# core sized for 45% utilization from the first synthesis, 12 sites and 2 rows inside the die
export DIE_AREA            = 0 0 1585.62 3160.64
export CORE_AREA           = 5.52 5.44 1580.10 3155.20
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# a small halo, because the channels hold logic
export MACRO_PLACE_HALO    = 1 1
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/write_floorplan_def.tcl
export REMOVE_ABC_BUFFERS  = 0

# placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/write_place_def.tcl

# clock tree and repair
# the project's trees are built in the pre-CTS hook, and the flow's tree step keeps them. The
# post-CTS hook reads the SDC again, because the port budgets follow the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS               = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.0

# routing
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/padding.tcl
# antennas are repaired in the hook, with a margin on the ratios
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/write_route_def.tcl

# fill
# the GDS step streams the metal fill with a run-time copy of the KLayout technology file
# (tools/route.mk)
export PRE_FILLCELL_TCL      = $(FLOW_DIR)/fill_cells.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/write_fill_def.tcl
export USE_FILL              = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/write_metal_fill_def.tcl

# run
export SKIP_REPORT_METRICS = 1
export PNR_SEED            = 1

export DCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dce
export DESIGN_NICKNAME = dce
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(DCE_ROOT)/,$(shell jq -r '.files[]' $(DCE_ROOT)/design.json))
export SDC_FILE = $(DCE_ROOT)/constraints/dce_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# libraries
# RVT comes first, so flops, clock buffers and tie cells are RVT. Synthesis maps to
# RVT and LVT only. SLVT joins the libraries that placement and repair read, so that
# only repair reaches it.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
# the outline script sets the frozen core and die
export PRE_FLOORPLAN_TCL = $(DCE_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(DCE_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DCE_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(DCE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DCE_ROOT)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(DCE_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(DCE_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DCE_ROOT)/flow/place_repair.tcl
export PLACE_DENSITY = 0.55

# clock tree
# Timing repair waits for the hook, which sources the flow SDC again once the tree
# is built. SDC_FILE is gone by then, so the path travels under a name of its own.
export PRE_CTS_TCL = $(DCE_ROOT)/flow/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DCE_ROOT)/flow/cts_repair.tcl
export DCE_FLOW_SDC = $(SDC_FILE)

# repair
# Sign-off's extraction gave up to 354 ps of slew where the flow's estimate had passed
# the 320 ps limit (route-02, a select net of 92 loads), so repair aims 20% lower.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20

# Repair stopped at zero setup slack on estimated parasitics, and route-03 came out of
# extraction with +4.4 ps at SS, so the margin rested on the extraction. Repair now
# aims 20 ps above the limit at every stage.
export SETUP_SLACK_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = $(DCE_ROOT)/flow/grt_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(DCE_ROOT)/flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(DCE_ROOT)/flow/final_timing.tcl

# With port budgets on a reference pin behind the clock gates, whose test enable is a
# port, the stock metrics' report_checks runs without end. report.tcl gives the figures.
export SKIP_REPORT_METRICS = 1

# run time
export WORK_HOME = $(DCE_ROOT)/build/flow
export NUM_CORES = 8

# rerun a stage when one of its own hooks changes
results = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(results)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(results)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(results)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(DCE_ROOT)/scripts/scan_stitch.tcl
$(results)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(results)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(DCE_ROOT)/flow/report.tcl
$(results)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)

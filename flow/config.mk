PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = lugworm
export DESIGN_NICKNAME = lugworm
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(PROJECT_DIR)/rtl/lugworm_pkg.sv $(filter-out %/lugworm_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE           = $(PROJECT_DIR)/constraints/lugworm_flow.sdc
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(KIT_SRAM)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# PARASITICS
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lugworm_rc.tcl

# FLOORPLAN
# The outline is 4:1 and sized for 53% utilization, as the specification's Floorplan section derives.
export DIE_AREA            = 0 0 3840 960
export CORE_AREA           = 4.8 3.78 3835.2 952.56
export LOAD_ADDITIONAL_FILES = 0
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/lugworm_keep.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/lugworm_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lugworm_macros.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/lugworm_scan_replace.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/lugworm_grid.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/lugworm_tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/lugworm_route_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# PLACEMENT
export POST_RESIZE_TCL     = $(PROJECT_DIR)/flow/lugworm_supply.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lugworm_supply.tcl
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Run 07 missed the slew and load limits on 86 and 76 pins after detailed routing, by up to 59%, with no repair
# after it. Repair leaves 20% in hand for the routes' detours.
export SLEW_MARGIN         = 20
export CAP_MARGIN          = 20
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lugworm_global_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree, so leaf clusters hold at most 8 sinks. The builder's own choice was
# sg13g2_buf_16 everywhere, with 355 dummy loads, 76,400 um2 in release 1.0. A leaf drives eight clock pins and
# about 250 um of wire, which sg13g2_buf_8 drives within the slew limit, and the buffers above the leaves are
# chosen by the builder from the wire each drives. With a buffer every 400 um the register tree has 7 levels
# instead of 11, which keeps its own delay under the insertion delay with the smaller leaves. Dummy loads are
# left out because the clock check measures the skew that they were meant to remove.
# CTS_ARGS replaces the flow's separate tree settings. CTS_BUF_DISTANCE sets only the step of the macro
# branch's trunk in lugworm_clock.tcl.
export CORNERS              = slow fast
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 400 \
                              -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                              -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
                              -sink_clustering_buffer sg13g2_buf_8 -dont_use_dummy_load
export CTS_BUF_DISTANCE     = 200
export HOLD_SLACK_MARGIN    = 0.05
export TNS_END_PERCENT      = 100
export SKIP_LAST_GASP       = 1

# The macros come off the tree before it is built and get their own branch after it. Timing repair runs in the
# hook, because the port budgets need the constraints read again on the built tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/lugworm_clock_macros.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/lugworm_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lugworm_global_route.tcl

# Sign-off's extraction, clock balance and repair of slew, load, setup and hold run on the routed design in the
# router's own session, followed by an incremental detailed route.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/lugworm_detail_route.tcl

# Decap cells break the kit's Metal1 spacing rule M1.b next to some cells, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

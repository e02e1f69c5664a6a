export DESIGN_NAME     = vireo
export DESIGN_NICKNAME = vireo
export PLATFORM        = ihp-sg13g2

VIREO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VIREO_ROOT
export VIREO_FLOW_DIR = $(VIREO_ROOT)/flow

# SOURCES
VIREO_RTL ?= $(VIREO_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(VIREO_RTL)/*.v))
export SDC_FILE      = $(VIREO_ROOT)/constraints/vireo_flow.sdc
export VIREO_SDC     = $(SDC_FILE)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAM views carry -55 C at the fast corner, the cells -40 C.
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(VIREO_FLOW_DIR)/rc.tcl

# SYNTHESIS
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333
export REMOVE_ABC_BUFFERS      = 1
export DONT_USE_CELLS         += sg13g2_IOPad*
export SYNTH_HIER_SEPARATOR    = /
# Wrappers stay modules so that clock pins and macros keep their paths.
export SYNTH_KEEP_MODULES      = clock_gate clock_mux sram_512x64 sram_512x32 sram_512x16

# FLOORPLAN
# The core holds the routed cells and SRAMs (1.919 mm2 in run 11) at 53% of
# its area less the keep-out: 4012 sites by 510 rows. The die adds about
# 382 um on every side, 62 um of core ring space inside the 320 um pad ring.
export DIE_AREA  = 0 0 2690 2690
export CORE_AREA = 382.08 381.78 2307.84 2309.58
export FOOTPRINT_TCL       = $(VIREO_FLOW_DIR)/pads.tcl
export MAKE_TRACKS         = $(VIREO_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(VIREO_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(VIREO_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(VIREO_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(VIREO_FLOW_DIR)/keepout.tcl
export PDN_TCL             = $(VIREO_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(VIREO_FLOW_DIR)/supply_pads.tcl
export VIREO_FLOORPLAN    ?= $(VIREO_FLOW_DIR)/floorplan.tcl

# PLACEMENT
export DONT_BUFFER_PORTS      = 1
# Routed, long nets came out slower and heavier than placement estimates
# them: 14 pins over the slew limit and 10 over capacitance in run 11, the
# worst at 1.7 times the limit. Repair keeps this much in hand.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(VIREO_FLOW_DIR)/post_gpl.tcl

# CLOCK TREE
# Liberty limits every net, clocks too, to a fanout of 8.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The group gates split clk into four subtrees, which the builder only
# balances against each other with -balance_levels.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                                -distance_between_buffers 100 -balance_levels
export PRE_CTS_TCL            = $(VIREO_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(VIREO_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Repair after the tree reaches global route with margin; the flow's own
# repair there took longer than the rest of the stage and is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(VIREO_FLOW_DIR)/antenna_macros.tcl
# Antenna repair after detailed routing is the flow's own loop, with a report
# of the breaking nets ahead of each round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(VIREO_FLOW_DIR)/drt_antennas.tcl
# Decap cells go into the wide whitespace gaps ahead of detailed routing, for
# the Activ density rule; the fill after routing is filler cells only, since
# decap cells placed after routing would sit under Metal1 wires that the
# router laid without them.
export PRE_DETAIL_ROUTE_TCL = $(VIREO_FLOW_DIR)/decaps.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The stock metric reports trace from clock-selecting inputs and do not end.
export SKIP_REPORT_METRICS = 1

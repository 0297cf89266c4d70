export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export COPY_TOP_FLOW := $(PROJECT_ROOT)/flow/copy_top

export DESIGN_NAME = copy_top
export DESIGN_NICKNAME = copy_top
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# PARTITION VIEWS
# The hardened partition's abstract and timing views. Before the partition is placed, an early
# abstract of its floorplan stands in for them (COPY_ENGINE_VIEWS on the command line).
export COPY_ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/copy_engine/views
export ADDITIONAL_LEFS = $(COPY_ENGINE_VIEWS)/copy_engine.lef
export ADDITIONAL_LIBS = $(COPY_ENGINE_VIEWS)/copy_engine_slow.lib

# SYNTHESIS
# The design description's files, less those of the partition, which stays a black box through its
# Liberty view. The package and the clock gate wrapper serve both levels.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; \
  top, engine = (json.load(open(name))["files"] for name in sys.argv[1:]); \
  shared = ["rtl/copy_engine_pkg.sv", "rtl/clock_gate.sv"]; \
  print(" ".join(name for name in top if name not in engine or name in shared))' \
  $(PROJECT_ROOT)/designs/copy_top.json $(PROJECT_ROOT)/designs/copy_engine.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/.*create_clock.*-name core_clk.*-period +([0-9.]+).*/\1/p' $(PROJECT_ROOT)/constraints/copy_top.func.sdc | head -1)

export SDC_FILE = $(COPY_TOP_FLOW)/flow.sdc

# CORNERS
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(COPY_ENGINE_VIEWS)/copy_engine_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(COPY_ENGINE_VIEWS)/copy_engine_fast.lib

# FLOORPLAN
# Outline around two rows of four partitions, in um. Every wire that crosses the die runs east to west in the spine,
# since over a partition the top has M7 alone, which runs north to south. At 115 um the spine's horizontal tracks
# overflowed in global routing (13,776 on M2, M4 and M6 between x 250 and 600 um) while M7 carried 1.7% of its
# capacity, and detailed routing left 17,646 violations (top-route-3). The spine is 160 um tall, which gives it 39% more
# horizontal tracks and leaves the die at 2.4:1.
export TOP_CHANNEL = 10
export TOP_SPINE = 160
export TOP_END_COLUMN = 25
export TOP_EDGE = 5
export PRE_FLOORPLAN_TCL = $(COPY_TOP_FLOW)/die_area.tcl
export FOOTPRINT_TCL = $(COPY_TOP_FLOW)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(COPY_TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# SCAN
# The shift clock divider and its test_mode synchronizer stay off the chains. The top stitches its own chains, which
# follow the partitions' 144 on the ports, and its test ports are on the north edge.
export SCAN_OFF_CHAIN = u_clock_control/divider* u_clock_control/u_test_mode_sync/*
export SCAN_OFF_CHAIN_COUNT = 4
export SCAN_FIRST_CHAIN = 144
export SCAN_PORT_SIDE = north
# Within each top chain, the flops of one clock tree follow each other, so that a chain crosses between the management
# tree and the core tree at most once (scan_stitch.tcl).
export SCAN_CHAINS_BY_TREE = 1

# POWER
# VDD and VSS bumps alternate on a 50 um pitch over the whole die; each lands on a 20 um square.
export PDN_TCL = $(COPY_TOP_FLOW)/pdn.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_LANDING = 20

# ROUTING
# The clock nets take M5 to M7, the layers the tree's wire estimate uses (pre_cts.tcl), and leave M4 to the links. On M4
# and up, the core tree's registers spread from 119 ps at placement to 260 ps across the hierarchy once routed in the
# crowded spine (top-route-3, top-signoff-1).
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The placer's timing-driven pass repairs every one of the 48,000 nets at each of its iterations, which took over ten
# minutes a pass here. The resize step repairs them once, after global placement, and then repairs setup on the worst
# share of failing endpoints (place_repair_timing.tcl); detail placement legalizes what that adds. The placer's
# routability model sees no M2 to M6 over the partitions, so half of all tiles stayed overflowed through twelve
# inflation rounds; global routing judges the spine instead.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(COPY_TOP_FLOW)/link_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(COPY_TOP_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(COPY_TOP_FLOW)/place_repair_timing.tcl
export COPY_TOP_PLACE_TNS_PERCENT ?= 10
export SKIP_REPORT_METRICS = 1
# The completion status and the descriptor dispatch are drawn into squares after global placement
# (unit_clusters.tcl). At the placement density of 0.5, the tree's, repair's and hold buffers came on top, and most of
# the 1,830 detailed route violations and of the 136 shorts that layout versus schematic found stood in the two
# squares (top-route-4, top-signoff-2). At 0.35 in both, 493 of the 494 markers left after six detailed route
# iterations stood in the dispatch's square, whose shared descriptor bus fans out to every engine (top-route-5). The
# dispatch's square now holds its cells at 0.25, 18% longer a side. At 0.35 and 0.25, 10 of the 19 markers left stood
# in the status's square and 8 in the dispatch's (top-route-6), so both squares open further: 0.30 and 0.22.
export COPY_TOP_STATUS_DENSITY = 0.30
export COPY_TOP_DISPATCH_DENSITY = 0.22

# CLOCK TREE
# The partitions' clock pins and the top's registers are balanced by hand after the tree (post_cts.tcl), against the
# partition's mean register latency from its clock pin in ps, per corner: the sign-off command's mean clock arrival on
# the partition's hand-off (engine-eco-6, 299.2 ps at SS and 184.2 ps at FF; 339 and 209 on engine-route-2 before).
# Level balancing brought the top's registers from 178 ps of spread to 88 ps, both before the hook.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export PRE_CTS_TCL = $(COPY_TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COPY_TOP_FLOW)/post_cts.tcl
export COPY_TOP_SDC = $(SDC_FILE)
export ENGINE_CLOCK_LATENCY = WC 299 BC 184

# TIMING REPAIR
# Hold is repaired at both corners with 6 ps to spare, half the partition's 12 ps. The top's routed hand-off
# (top-eco-2) still missed hold at FF by 17.2 ps under sign-off (top-signoff-9), where its ECO repairs with 6 ps too.
export HOLD_SLACK_MARGIN = 6

# FINISH
# The partition's GDS is merged in. M8 and M9 carry the grid but have no resistance in the platform, which stops the
# final report's drop analysis (PSM-0021), so the report hook gives them the extraction rules' values.
export COPY_ENGINE_GDS ?= $(PROJECT_ROOT)/build/copy_engine/results/asap7/copy_engine/base/6_final.gds
export ADDITIONAL_GDS = $(COPY_ENGINE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(COPY_TOP_FLOW)/final_report.tcl

# A changed hook reruns its own stage and the ones after it.
copy_top_results = $(WORK_HOME)/results/asap7/copy_top/$(FLOW_VARIANT)
$(copy_top_results)/1_2_yosys.v: $(COPY_TOP_FLOW)/config.mk $(PROJECT_ROOT)/constraints/copy_top.func.sdc
$(copy_top_results)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(FOOTPRINT_TCL) $(POST_FLOORPLAN_TCL)
$(copy_top_results)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(copy_top_results)/2_4_floorplan_pdn.odb: $(PDN_TCL)
$(copy_top_results)/3_3_place_gp.odb: $(COPY_TOP_FLOW)/config.mk $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) \
  $(COPY_TOP_FLOW)/release_regions.tcl $(COPY_TOP_FLOW)/control_pins.tcl $(COPY_TOP_FLOW)/unit_clusters.tcl $(COPY_TOP_FLOW)/band_blockages.tcl $(COPY_TOP_FLOW)/port_buffers.tcl $(COPY_TOP_FLOW)/clock_cells.tcl $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
$(copy_top_results)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(copy_top_results)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(COPY_TOP_FLOW)/clock_distribution.tcl $(PROJECT_ROOT)/flow/common/clock_nets.tcl $(COPY_TOP_FLOW)/flow.sdc

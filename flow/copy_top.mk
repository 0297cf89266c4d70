COPY_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
COPY_TOP_WORK ?= $(COPY_TOP_ROOT)/build/copy_top
COPY_TOP_CPUS ?= 8-13
COPY_TOP_THREADS ?= 6

# PARTITION VIEWS
# The top is built around the hardened partition's views. Until the partition is routed, an early
# abstract of its floorplan or placement stands in for them (make copy_top-early-views, then
# COPY_ENGINE_VIEWS=$(COPY_TOP_EARLY_VIEWS)).
COPY_ENGINE_VIEWS ?= $(COPY_TOP_ROOT)/build/copy_engine/views
COPY_ENGINE_RESULTS ?= $(COPY_TOP_ROOT)/build/copy_engine/results/asap7/copy_engine/base
# The partition's hand-off GDS, merged in at the finish: its ECO's.
COPY_ENGINE_GDS ?= $(COPY_TOP_ROOT)/build/copy_engine/results/asap7/copy_engine/eco/6_final.gds
COPY_ENGINE_EARLY ?= $(lastword $(wildcard $(COPY_ENGINE_RESULTS)/2_floorplan.odb $(COPY_ENGINE_RESULTS)/3_place.odb))
COPY_TOP_EARLY_VIEWS ?= $(COPY_TOP_WORK)/engine_views

# The platform overwrites DONT_USE_CELLS in its own configuration, so the list is given on the command line. DFFHQx4
# has no scan twin, and SDFH stays free for sizing once the flops are swapped. The weak *xp* cells are barred.
COPY_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7_75t_*
# The tree stage alone may use the hold buffer cells (HB1xp67 to HB4xp67), by barring the other weak *xp* cells by
# their first letters: with them its hold repair on top-route-6's placement left -36.0 ps with 10,930 buffers, against
# -98.7 ps with 14,614 when they were barred. Freed in every stage, synthesis mapped 328 cells to HB1xp67 and the port
# buffering took HB3xp67, whose names the move of port buffers to their pins did not take for buffers: 31 of about
# 4,000 moved, and setup after placement stood at -711.4 ps on the write data outputs (top-route-7's first try).
COPY_TOP_CTS_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7_75t_*

COPY_TOP_ORFS = taskset -c $(COPY_TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(COPY_TOP_ROOT)/flow/copy_top/config.mk WORK_HOME=$(COPY_TOP_WORK) NUM_CORES=$(COPY_TOP_THREADS) \
  DONT_USE_CELLS='$(COPY_TOP_DONT_USE)' COPY_ENGINE_VIEWS=$(COPY_ENGINE_VIEWS) COPY_ENGINE_GDS=$(COPY_ENGINE_GDS)
COPY_TOP_RESULTS = $(COPY_TOP_WORK)/results/asap7/copy_top/base
COPY_TOP_REPORTS = $(COPY_TOP_WORK)/reports/asap7/copy_top/base
COPY_TOP_OPENROAD = taskset -c $(COPY_TOP_CPUS) openroad -no_splash -no_init -threads $(COPY_TOP_THREADS) -exit

# STAGES
# copy_top-grt stops after global routing, so that congestion and timing can be read before detailed routing starts.
.PHONY: copy_top-synth copy_top-floorplan copy_top-place copy_top-cts copy_top-grt copy_top-route copy_top-final
copy_top-synth:
	$(COPY_TOP_ORFS) synth
copy_top-floorplan:
	$(COPY_TOP_ORFS) floorplan
copy_top-place:
	$(COPY_TOP_ORFS) place
# Each stage's target first runs the one before it in a make of its own, so that the tree stage gets its own cell list
# whichever target is called: the flow passes DONT_USE_CELLS to every stage that one call builds.
COPY_TOP_STAGE = $(MAKE) --no-print-directory -f $(COPY_TOP_ROOT)/flow/copy_top.mk
copy_top-cts: COPY_TOP_DONT_USE = $(COPY_TOP_CTS_DONT_USE)
copy_top-cts:
	$(COPY_TOP_STAGE) copy_top-place
	$(COPY_TOP_ORFS) cts
# The route allows congestion and stops detailed routing after its sixth iteration (an end iteration of 5 runs
# iterations 0 to 5), so that a layout and its sign-off always show where it fails within the session. With a global
# route overflow of 14,093 the first iteration took 47 minutes and left 48,840 violations (top-route-3); without
# overflow, four iterations took 2 hours 33 minutes, and the fourth still took 5,906 violations down to 1,830 in 11
# minutes (top-route-4). Global routing
# runs ten congestion iterations: with the 160 um spine, three left an overflow of 2,792 along the south partitions'
# spine edge, where the read links' wire buffers run east, and ten left none (17 minutes, top-route-4). The repair after
# global routing is skipped: on the top it went through 26,000 of 76,000 nets in 50 minutes without finishing
# (top-route-1), and the clock tree stage has repaired setup and hold already. The platform has no antenna diode, so
# antenna repair adds none (GRT-0246); run all the same, it left the stage without a global route for the parasitics
# that follow it (EST-0005, top-route-2, second try), and it is skipped. The layer assignment weighs each layer's
# resistance on the critical nets: without it the long links across the spine took M2 and M3 (46 and 36 ohm/um) while
# M4 to M6 (20, 19 and 12 ohm/um) were 8 to 19% used, and engine 0's write data crossed to its east stage in seven
# wire buffers of 100 to 150 ps each (-240.8 ps at WC on the global route, top-route-11's first route).
COPY_TOP_ROUTE_SETTINGS = GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose' \
  ENABLE_RESISTANCE_AWARE=1 DETAILED_ROUTE_END_ITERATION=5 SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 \
  PRE_GLOBAL_ROUTE_TCL=$(COPY_TOP_ROOT)/flow/copy_top/global_route.tcl
copy_top-grt:
	$(COPY_TOP_STAGE) copy_top-cts
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) grt
copy_top-route:
	$(COPY_TOP_STAGE) copy_top-grt
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) route
copy_top-final:
	$(COPY_TOP_STAGE) copy_top-route
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) finish

# ECO
# Slew and hold repair on the routed top with its extracted parasitics, in a flow variant of its own, which then gets
# the final report and GDS. The repair and its global route (eco.tcl) save a database, copy_top-eco-grt stops there,
# and the detailed route and fill (eco_route.tcl) start from it. Its detailed route stops after the same iteration as
# the top's own.
COPY_TOP_ECO_RESULTS = $(COPY_TOP_WORK)/results/asap7/copy_top/eco
.PHONY: copy_top-eco-grt copy_top-eco-route copy_top-eco
copy_top-eco:
	$(MAKE) --no-print-directory -f $(COPY_TOP_ROOT)/flow/copy_top.mk copy_top-eco-grt
	$(MAKE) --no-print-directory -f $(COPY_TOP_ROOT)/flow/copy_top.mk copy_top-eco-route
copy_top-eco-grt:
	mkdir -p $(COPY_TOP_ECO_RESULTS)
	rm -f $(COPY_TOP_ECO_RESULTS)/6_0_eco_grt.odb $(COPY_TOP_ECO_RESULTS)/6_0_eco_grt.sdc
	for kind in odb sdc spef; do cp $(COPY_TOP_RESULTS)/6_final.$$kind $(COPY_TOP_ECO_RESULTS)/6_0_routed.$$kind; done
	echo '# Empty: the ECO reads its own constraints (eco.tcl).' > $(COPY_TOP_ECO_RESULTS)/6_0_eco_start.sdc
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) FLOW_VARIANT=eco run RUN_SCRIPT=$(COPY_TOP_ROOT)/flow/copy_top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_HOLD_MARGIN=6 ECO_HOLD_SETUP_MARGIN=10 ECO_CLOCK_SLEW=55 \
	  ECO_CLOCK_NET_SLEW=60
	test -f $(COPY_TOP_ECO_RESULTS)/6_0_eco_grt.odb
copy_top-eco-route:
	rm -f $(COPY_TOP_ECO_RESULTS)/6_1_fill.odb $(COPY_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) FLOW_VARIANT=eco run RUN_SCRIPT=$(COPY_TOP_ROOT)/flow/copy_top/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route ECO_ROUTE_END_ITERATION=5
	test -f $(COPY_TOP_ECO_RESULTS)/6_1_fill.odb
	$(COPY_TOP_ORFS) $(COPY_TOP_ROUTE_SETTINGS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(COPY_TOP_ECO_RESULTS)/6_1_fill.sdc $(COPY_TOP_ECO_RESULTS)/6_final.sdc

# EARLY PARTITION VIEWS
# One corner a session, in the partition's own flow setup.
.PHONY: copy_top-early-views
copy_top-early-views:
	test -n "$(COPY_ENGINE_EARLY)" || { echo "no floorplan or placement of copy_engine under $(COPY_ENGINE_RESULTS)"; exit 1; }
	mkdir -p $(COPY_TOP_EARLY_VIEWS)
	for view in WC:slow TC:typical BC:fast; do \
	  taskset -c $(COPY_TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	    DESIGN_CONFIG=$(COPY_TOP_ROOT)/flow/copy_engine/config.mk WORK_HOME=$(COPY_TOP_EARLY_VIEWS) NUM_CORES=$(COPY_TOP_THREADS) CORNER=$${view%:*} \
	    RUN_SCRIPT=$(COPY_TOP_ROOT)/flow/copy_top/engine_abstract.tcl RUN_LOG_NAME_STEM=engine_views_$${view#*:} \
	    LOG_DIR=$(COPY_TOP_EARLY_VIEWS) ENGINE_ODB=$(COPY_ENGINE_EARLY) ENGINE_SDC=$(COPY_TOP_ROOT)/constraints/copy_engine.func.sdc \
	    VIEWS_DIR=$(COPY_TOP_EARLY_VIEWS) VIEW_CORNER=$${view#*:} || exit 1; \
	done

# CHECKS, PICTURE AND FEED POINTS
.PHONY: copy_top-place-timing copy_top-place-image copy_top-power-sources
copy_top-place-timing: copy_top-place
	mkdir -p $(COPY_TOP_REPORTS)
	cd $(COPY_TOP_ROOT) && RESULTS=$(COPY_TOP_RESULTS) ENGINE_LIB=$(COPY_ENGINE_VIEWS)/copy_engine_slow.lib \
	  $(COPY_TOP_OPENROAD) flow/copy_top/placed_timing.tcl | tee $(COPY_TOP_REPORTS)/placed_timing.txt

copy_top-place-image: copy_top-place
	cd $(COPY_TOP_ROOT) && PLACED_ODB=$(COPY_TOP_RESULTS)/3_place.odb PLACED_PNG=$(COPY_TOP_WORK)/copy_top_placed.png \
	  QT_QPA_PLATFORM=offscreen $(COPY_TOP_OPENROAD) -gui flow/copy_top/placed_image.tcl

# The feed points follow the die and the grid, so they are written again whenever the partition's size changes.
copy_top-power-sources: copy_top-floorplan
	$(COPY_TOP_ORFS) run RUN_SCRIPT=$(COPY_TOP_ROOT)/flow/copy_top/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  TOP_ODB=$(COPY_TOP_RESULTS)/2_floorplan.odb POWER_SOURCES=$(COPY_TOP_ROOT)/flow/copy_top/power_sources.toml

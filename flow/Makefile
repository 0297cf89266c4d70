ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= $(ROOT)/build/copy_engine
CPUS ?= 0-7
THREADS ?= 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The platform overwrites DONT_USE_CELLS in its own configuration, so the list is given on the command line. DFFHQx4
# has no scan twin, and SDFH stays free for sizing once the flops are swapped.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_ASAP7_75t_*

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/copy_engine/config.mk WORK_HOME=$(WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'
RESULTS = $(WORK)/results/asap7/copy_engine/base
ECO_RESULTS = $(WORK)/results/asap7/copy_engine/eco
# The routed database that the top and sign-off take: the ECO's, with its clock slew and hold repair.
HANDOFF = $(ECO_RESULTS)
REPORTS = $(WORK)/reports/asap7/copy_engine/base
OPENROAD = taskset -c $(CPUS) openroad -no_splash -no_init -threads $(THREADS) -exit
LIBERTY_COPIES = $(WORK)/liberty
VIEWS = $(WORK)/views
CORNERS = slow typical fast
MODES = func shift

# STAGES
# grt stops after global routing, so that congestion and timing can be read before detailed routing starts.
.PHONY: synth floorplan place cts grt route final
synth:
	$(ORFS) synth
floorplan:
	$(ORFS) floorplan
place:
	$(ORFS) place
cts:
	$(ORFS) cts
grt:
	$(ORFS) grt
route:
	$(ORFS) route
final:
	$(ORFS) finish

# PLACEMENT CHECKS
# These read the placed database as it stands, after make place.
.PHONY: place-timing check-floorplan check-placed place-image
place-timing:
	mkdir -p $(REPORTS)
	cd $(ROOT) && RESULTS=$(RESULTS) $(OPENROAD) scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing.txt

check-floorplan:
	cd $(ROOT) && CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/copy_engine/config.mk \
	  CHECK_SYNTH_STAT=$(REPORTS)/synth_stat.txt CHECK_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-placed:
	cd $(ROOT) && for mode in $(MODES); do \
	  CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_MODE=$$mode LIBERTY_COPIES=$(LIBERTY_COPIES) \
	    $(OPENROAD) scripts/check_placed.tcl || exit 1; \
	done

place-image:
	cd $(ROOT) && IMAGE_DATABASE=$(RESULTS)/3_place.odb IMAGE_FILE=$(ROOT)/build/flow/copy_engine_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/placed_image.tcl

# ECO
# Clock slew and hold repair on the routed database with its extracted parasitics, in a flow variant of its own, which
# then gets the final report and GDS. Register clock pins whose slew passes ECO_CLOCK_SLEW ps at either corner get a
# copy of their leaf buffer nearer to them; sign-off allows 60 at TT.
ECO_CLOCK_SLEW = 55
# After the route and its extraction, cells on paths within VT_SWAP_MARGIN ps of a setup miss at SS take their SLVT
# twins, which changes no wire (vt_swap.tcl), and the final report extracts again.
VT_SWAP_MARGIN = 10
.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	for kind in odb sdc spef; do cp $(RESULTS)/6_final.$$kind $(ECO_RESULTS)/6_0_routed.$$kind; done
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/copy_engine/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/flow/copy_engine/vt_swap.tcl RUN_LOG_NAME_STEM=6_2_vt_swap \
	  VT_SWAP_MARGIN=$(VT_SWAP_MARGIN)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# ROUTED CHECKS AND VIEWS
# These read the hand-off database and its extracted parasitics, after make final.
.PHONY: skew slvt-share utilization views routed-image
skew:
	cd $(ROOT) && status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  SKEW_DATABASE=$(HANDOFF)/6_final.odb SKEW_PARASITICS=$(HANDOFF)/6_final.spef SKEW_CORNER=$$corner SKEW_MODE=$$mode \
	    LIBERTY_COPIES=$(LIBERTY_COPIES) $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; done; exit $$status

slvt-share:
	cd $(ROOT) && SHARE_DATABASE=$(HANDOFF)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl

utilization:
	cd $(ROOT) && UTILIZATION_DATABASE=$(HANDOFF)/6_final.odb UTILIZATION_SYNTH_STAT=$(REPORTS)/synth_stat.txt \
	  UTILIZATION_CONFIG=flow/copy_engine/config.mk $(OPENROAD) scripts/partition_utilization.tcl

# One corner a session, so that each view keeps its own corner's delays.
views:
	cd $(ROOT) && for corner in $(CORNERS); do \
	  VIEW_DATABASE=$(HANDOFF)/6_final.odb VIEW_PARASITICS=$(HANDOFF)/6_final.spef VIEW_CORNER=$$corner \
	    VIEWS_DIR=$(VIEWS) LIBERTY_COPIES=$(LIBERTY_COPIES) $(OPENROAD) scripts/write_views.tcl || exit 1; \
	done

routed-image:
	cd $(ROOT) && IMAGE_DATABASE=$(HANDOFF)/6_final.odb IMAGE_FILE=$(ROOT)/build/flow/copy_engine_routed.png IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/placed_image.tcl

.PHONY: clean
clean:
	rm -rf $(WORK)

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_CPUS ?= 0-7
CHECKS_THREADS ?= 2
CHECKS_MODES ?= func shift
CHECKS_TIMING_CORNERS ?= slow fast
CHECKS_SLEW_CORNERS ?= slow typical fast
CHECKS_SLEW_LEVELS ?= copy_engine copy_top

# The partition's hand-off is its ECO; CHECKS_ENGINE_VARIANT=base reads the routed database before it.
CHECKS_ENGINE_VARIANT ?= eco
CHECKS_ENGINE_RESULTS ?= $(CHECKS_ROOT)/build/copy_engine/results/asap7/copy_engine/$(CHECKS_ENGINE_VARIANT)
CHECKS_ENGINE_VIEWS ?= $(CHECKS_ROOT)/build/copy_engine/views
# The top's hand-off is its ECO too (make copy_top-eco).
CHECKS_TOP_RESULTS ?= $(CHECKS_ROOT)/build/copy_top/results/asap7/copy_top/eco

FLAT_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= $(CHECKS_TOP_RESULTS)/6_final.spef
FLAT_ENGINE_NETLIST ?= $(CHECKS_ENGINE_RESULTS)/6_final.v
FLAT_ENGINE_PARASITICS ?= $(CHECKS_ENGINE_RESULTS)/6_final.spef
ENGINE_DATABASE ?= $(CHECKS_ENGINE_RESULTS)/6_final.odb
ENGINE_PARASITICS ?= $(CHECKS_ENGINE_RESULTS)/6_final.spef
TOP_DATABASE ?= $(CHECKS_TOP_RESULTS)/6_final.odb
TOP_PARASITICS ?= $(CHECKS_TOP_RESULTS)/6_final.spef

# LIMITS
# Slack in ps below zero that flat timing allows, the skew targets in ps, a clock slew limit in ps for an SDC that
# sets none, and idle power in percent of the workload's.
FLAT_MARGIN ?= 0
SKEW_PARTITION_LIMIT ?= 80
SKEW_HIERARCHY_LIMIT ?= 100
SLEW_LIMIT ?=
IDLE_POWER_LIMIT ?= 15

CHECKS_FLAT = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_PARASITICS=$(FLAT_ENGINE_PARASITICS) \
  LIBERTY_COPIES=$(CHECKS_WORK)/liberty
CHECKS_STA = taskset -c $(CHECKS_CPUS) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = taskset -c $(CHECKS_CPUS) openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit

# FLAT CHECKS
# One corner and mode a session, each about five minutes at six partitions.
.PHONY: flat-timing hierarchy-skew
flat-timing:
	mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_TIMING_CORNERS); do \
	  $(CHECKS_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_MARGIN=$(FLAT_MARGIN) \
	    $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_WORK)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/flat_timing_$${mode}_$$corner.log || { echo "FAIL flat timing $$mode $$corner gave no verdict"; status=1; }; \
	done; done; exit $$status

hierarchy-skew:
	mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_TIMING_CORNERS); do \
	  $(CHECKS_FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner SKEW_PARTITION_LIMIT=$(SKEW_PARTITION_LIMIT) \
	    SKEW_HIERARCHY_LIMIT=$(SKEW_HIERARCHY_LIMIT) \
	    $(CHECKS_STA) scripts/hierarchy_skew.tcl > $(CHECKS_WORK)/hierarchy_skew_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/hierarchy_skew_$${mode}_$$corner.log || { echo "FAIL hierarchy skew $$mode $$corner gave no verdict"; status=1; }; \
	done; done; exit $$status

# SHIFT CAPTURE
# The partition's functional inputs, traced on its hand-off netlist to where they end: the proof of the shift
# constraints' exception on them (NO CAPTURE AT D).
.PHONY: shift-capture
shift-capture:
	mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && CAPTURE_NETLIST=$(FLAT_ENGINE_NETLIST) LIBERTY_COPIES=$(CHECKS_WORK)/liberty \
	  $(CHECKS_STA) scripts/shift_capture.tcl > $(CHECKS_WORK)/shift_capture.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_WORK)/shift_capture.log || { echo "FAIL shift capture gave no verdict"; status=1; }; \
	  exit $$status

# CLOCK SLEW
# Each level on its own database and parasitics. The top reads the partition's timing view of the same corner.
.PHONY: clock-slew
clock-slew:
	mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && status=0; for mode in $(CHECKS_MODES); do for corner in $(CHECKS_SLEW_CORNERS); do \
	  for level in $(CHECKS_SLEW_LEVELS); do \
	    if [ $$level = copy_engine ]; then database=$(ENGINE_DATABASE); parasitics=$(ENGINE_PARASITICS); macros=; \
	    else database=$(TOP_DATABASE); parasitics=$(TOP_PARASITICS); macros=$(CHECKS_ENGINE_VIEWS)/copy_engine_$$corner.lib; fi; \
	    log=$(CHECKS_WORK)/clock_slew_$${level}_$${mode}_$$corner.log; \
	    SLEW_DATABASE=$$database SLEW_PARASITICS=$$parasitics SLEW_MACRO_LIBERTY=$$macros SLEW_LEVEL=$$level \
	      SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_LIMIT=$(SLEW_LIMIT) LIBERTY_COPIES=$(CHECKS_WORK)/liberty \
	      $(CHECKS_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -E 'sets no max transition|^(PASS|FAIL)' $$log || { echo "FAIL clock slew $$level $$mode $$corner gave no verdict"; status=1; }; \
	  done; \
	done; done; exit $$status

# IDLE POWER
# The bench's idle and workload runs on RTL give the activity, and the flat netlist at the typical corner the power.
.PHONY: idle-power
idle-power:
	mkdir -p $(CHECKS_WORK)
	cd $(CHECKS_ROOT) && $(CHECKS_FLAT) taskset -c $(CHECKS_CPUS) python3 scripts/idle_power.py \
	  --work $(CHECKS_WORK)/idle_power --threads $(CHECKS_THREADS) --limit $(IDLE_POWER_LIMIT) \
	  > $(CHECKS_WORK)/idle_power.log 2>&1; status=$$?; cat $(CHECKS_WORK)/idle_power.log; exit $$status

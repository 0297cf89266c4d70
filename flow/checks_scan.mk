SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
SCAN_CPUS ?= 12-13
SCAN_LEVELS ?= copy_engine copy_top

# DATABASES AND NETLISTS
# The partition's hand-off is its ECO's final database (see make eco in flow/Makefile).
SCAN_ENGINE_RESULTS ?= $(SCAN_ROOT)/build/copy_engine/results/asap7/copy_engine
SCAN_ENGINE_DIR ?= $(SCAN_ENGINE_RESULTS)/eco/
SCAN_ENGINE_DATABASE ?= $(SCAN_ENGINE_DIR)6_final.odb
SCAN_ENGINE_NETLIST ?= $(SCAN_ENGINE_DIR)6_final.v
# The top's hand-off is its ECO (make copy_top-eco).
SCAN_TOP_RESULTS ?= $(SCAN_ROOT)/build/copy_top/results/asap7/copy_top/eco
SCAN_TOP_DATABASE ?= $(SCAN_TOP_RESULTS)/6_final.odb
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v

SCAN_ENGINE_MAP = $(SCAN_ROOT)/runs/copy_engine.chains.txt
SCAN_TOP_MAP = $(SCAN_ROOT)/runs/copy_top.chains.txt
SCAN_OPENROAD = taskset -c $(SCAN_CPUS) openroad -no_splash -no_init -threads 2 -exit

# CHAIN AND PHASE-GROUP MAPS
# The top's map takes each partition chain's length from the partition's map, so balance is judged across both levels.
# The shift clock divider and its test_mode synchronizer are the only flops off the chains.
.PHONY: scan-chains copy_engine-scan-chains copy_top-scan-chains
scan-chains: $(addsuffix -scan-chains,$(SCAN_LEVELS))

copy_engine-scan-chains:
	cd $(SCAN_ROOT) && CHAINS_DATABASE=$(SCAN_ENGINE_DATABASE) CHAINS_MAP=$(SCAN_ENGINE_MAP) CHAINS_COMMAND="make $@" \
	  $(SCAN_OPENROAD) scripts/scan_chains.tcl

copy_top-scan-chains: $(filter copy_engine-scan-chains,$(addsuffix -scan-chains,$(SCAN_LEVELS)))
	cd $(SCAN_ROOT) && CHAINS_DATABASE=$(SCAN_TOP_DATABASE) CHAINS_MAP=$(SCAN_TOP_MAP) CHAINS_COMMAND="make $@" \
	  CHAINS_PARTITION_MAP=$(SCAN_ENGINE_MAP) CHAINS_OFF_CHAIN="u_clock_control/divider* u_clock_control/u_test_mode_sync/*" \
	  $(SCAN_OPENROAD) scripts/scan_chains.tcl

# SCAN SHIFT SIMULATION
# Icarus on the final netlists, a random pattern through every chain at once from the first shift edge.
.PHONY: scan-shift copy_engine-scan-shift copy_top-scan-shift
scan-shift: $(addsuffix -scan-shift,$(SCAN_LEVELS))

copy_engine-scan-shift:
	cd $(SCAN_ROOT) && SCAN_LEVEL=copy_engine SCAN_NETLISTS="$(SCAN_ENGINE_NETLIST)" SCAN_MAP=$(SCAN_ENGINE_MAP) \
	  SCAN_WORK=$(SCAN_ROOT)/build/scan_shift/copy_engine FLOW_HOME=$(FLOW_HOME) taskset -c $(SCAN_CPUS) scripts/scan_shift.sh

copy_top-scan-shift:
	cd $(SCAN_ROOT) && SCAN_LEVEL=copy_top SCAN_NETLISTS="$(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST)" SCAN_MAP=$(SCAN_TOP_MAP) \
	  SCAN_WORK=$(SCAN_ROOT)/build/scan_shift/copy_top FLOW_HOME=$(FLOW_HOME) taskset -c $(SCAN_CPUS) scripts/scan_shift.sh

# FOUR-STATE RESET SIMULATION
.PHONY: reset-four-state
reset-four-state:
	cd $(SCAN_ROOT) && RESET_WORK=$(SCAN_ROOT)/build/reset_four_state FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(SCAN_CPUS) scripts/reset_four_state.sh

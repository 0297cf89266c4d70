# Copy engine block: bench, models, both levels' flows and the landing checks

.PHONY: help
help:
	@echo "make ci          landing checks (bench, mutants, partition placed, early sign-off)"
	@echo "make bench       the top-level bench under the sign-off command"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make link-probe  the link stall run with the stage occupancy probe (outside CI)"
	@echo "make engine-STAGE / copy_top-STAGE   flow stages (synth floorplan place cts route final; engine-eco)"
	@echo "make signoff     both levels from a clean checkout to GDS, then the sign-off command"

# LANDING CHECKS
.PHONY: ci bench model
ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/copy_top.toml --only lock,design,bench --out build/bench_signoff

model:
	$(MAKE) -C model model

# The link stall run with a probe on the engines' link pins, which the sign-off command's bench may not reach
.PHONY: link-probe
link-probe:
	$(MAKE) -C tb link-probe

# PARTITION
ENGINE_TARGETS = synth floorplan place cts route final eco views place-timing check-floorplan check-placed place-image
.PHONY: $(addprefix engine-,$(ENGINE_TARGETS))
$(addprefix engine-,$(ENGINE_TARGETS)): engine-%:
	$(MAKE) -f flow/Makefile $*

# TOP
include flow/copy_top.mk
include flow/checks_scan.mk
include flow/checks_own.mk
include flow/views.mk

# SIGN-OFF
.PHONY: signoff
signoff:
	$(MAKE) engine-final
	$(MAKE) engine-eco
	$(MAKE) engine-views
	$(MAKE) copy_top-final
	$(MAKE) copy_top-eco
	status=0; \
	for config in copy_engine copy_engine_shift copy_top copy_top_shift; do signoff run signoff/$$config.toml || status=1; done; \
	for check in scan-chains scan-shift shift-capture reset-four-state flat-timing hierarchy-skew clock-slew idle-power; do $(MAKE) $$check || status=1; done; \
	for check in skew slvt-share utilization; do $(MAKE) -f flow/Makefile $$check || status=1; done; \
	exit $$status

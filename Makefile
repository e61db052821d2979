SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/melanite_btb.toml
SIGNOFF_ECO_CONFIG := signoff/melanite_btb_eco.toml
SIGNOFF_JOBS ?= 4

include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/route.mk
include tools/scan.mk
-include mk/model.mk
include mk/figures.mk
include mk/scan.mk
include mk/power.mk
include mk/eco.mk
include tools/eco.mk

.PHONY: all test ci signoff signoff-function signoff-function-eco signoff-early signoff-release layout-checks

# every result from the committed files: release 1.1's netlist, layout, GDS and
# views, and release 1.2's ECO on that layout with its views
all: gds views layout-picture route-picture eco-gds eco-views eco-route-picture

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the same for the ECO configuration, on the patched copies
signoff-function-eco: eco-sources
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_eco

# constraints and taps of the placed design in every mode and corner
signoff-early: placed
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# the project's own checks of the routed design
layout-checks: clock-report clock-report-selftest cell-figures cell-figures-selftest scan-shift scan-shift-selftest \
  power-ratios power-ratios-selftest power-budget-selftest views-check views-check-selftest

# the whole sign-off of release 1.1's design as built and of release 1.2's ECO,
# and the project's own checks of each, each run whatever the others give
signoff: gds views eco-gds eco-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/melanite_btb || status=1; \
	$(MAKE) -k layout-checks xcheck xcheck-selftest || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/melanite_btb_eco || status=1; \
	$(MAKE) -k eco-layout-checks || status=1; \
	exit $$status

# the release bars on release 1.2
signoff-release: eco-gds
	signoff run $(SIGNOFF_ECO_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_eco

# the test command of the README, as CI runs it
CI_STEPS := signoff-function signoff-function-eco eco-bench-release11 xcheck xcheck-selftest bench-verdict-selftest bench-clock-gating bench-gate-mutants bench-seeds bench-seeds-selftest synth placed check-constraints-selftest \
  check-floorplan check-floorplan-selftest equivalence equivalence-selftest signoff-early

test ci:
	scripts/run_checks.sh $(CI_STEPS)

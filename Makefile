SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/melanite_btb.toml
SIGNOFF_900_CONFIG := signoff/melanite_btb_900.toml
SIGNOFF_ECO_CONFIG := signoff/melanite_btb_eco.toml
SIGNOFF_ECO_900_CONFIG := signoff/melanite_btb_eco_900.toml
SIGNOFF_JOBS ?= 4

# Layout F7 is closed at the 900 MHz grade and signed off at both grades.
export SPEED_GRADE ?= 900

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
include mk/eco_checks.mk
include mk/eco_layout.mk

.PHONY: all test ci signoff signoff-function signoff-function-900 signoff-function-eco signoff-early signoff-release layout-checks

# every result from the committed files: the netlist, layout, GDS and views
all: gds views layout-picture route-picture eco-gds eco-views

# sign-off checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the 900 MHz configuration's lock and design file
signoff-function-900:
	signoff run $(SIGNOFF_900_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/function_900

# lock and design files of the way disable ECO at both grades, on the patched sources
signoff-function-eco: eco-sources
	status=0; \
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/function_eco || status=1; \
	signoff run $(SIGNOFF_ECO_900_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/function_eco_900 || status=1; \
	exit $$status

# constraints and taps of the placed design in every mode and corner, at both grades
signoff-early: placed
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early || status=1; \
	signoff run $(SIGNOFF_900_CONFIG) --early build/flow/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early_900 || status=1; \
	exit $$status

# the project's own checks of the routed design
layout-checks: clock-report clock-report-selftest cell-figures cell-figures-selftest scan-shift scan-shift-selftest \
  power-ratios-grades power-ratios-selftest power-budget-selftest views-check views-check-selftest

# signoff_pair(first, second, options, suffix): two sign-off runs side by side, each with its
# own output folder and log named by its configuration and the suffix, printed when both
# have ended; fails if either fails
define signoff_pair
	status=0; mkdir -p build/signoff; pids=""; \
	for config in $(1) $(2); do name=$$(basename $$config .toml); \
	  signoff run $$config $(3) -j $(SIGNOFF_JOBS) --out build/signoff/$${name}$(4) > build/signoff/$${name}$(4).log 2>&1 & \
	  pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1) $(2); do cat build/signoff/$$(basename $$config .toml)$(4).log; done; \
	exit $$status
endef

.PHONY: signoff-f7 signoff-eco signoff-eco-record signoff-eco-release

signoff-f7: gds views
	$(call signoff_pair,$(SIGNOFF_CONFIG),$(SIGNOFF_900_CONFIG))

signoff-eco: eco-gds eco-views eco-sources eco-synth
	$(call signoff_pair,$(SIGNOFF_ECO_CONFIG),$(SIGNOFF_ECO_900_CONFIG))

# the whole sign-off of F7 and of the way disable ECO at both grades, and the project's
# own checks, each run whatever the others give. The ECO's configurations read the
# patched sources and their synthesis, which the layout does not need. F7's checks run beside the ECO's
# sign-off runs, which are started without a make of their own: two makes side by side
# would both refresh the stages' input digests in the same folders.
signoff: gds views eco-gds eco-views eco-sources eco-synth
	status=0; \
	$(MAKE) --no-print-directory signoff-f7 || status=1; \
	( $(call signoff_pair,$(SIGNOFF_ECO_CONFIG),$(SIGNOFF_ECO_900_CONFIG)) ) > build/signoff/eco_runs.log 2>&1 & eco=$$!; \
	$(MAKE) -k layout-checks xcheck xcheck-selftest bench-clock-gating bench-gate-mutants || status=1; \
	wait $$eco || status=1; cat build/signoff/eco_runs.log; \
	$(MAKE) -k eco-layout-checks || status=1; \
	exit $$status

# the figures of the ECO at both grades, recorded in runs/signoff.csv, and then the
# release bars, which compare with the record; the sign-off command takes the two
# in runs of their own
signoff-eco-record: eco-gds eco-views eco-sources eco-synth
	$(call signoff_pair,$(SIGNOFF_ECO_CONFIG),$(SIGNOFF_ECO_900_CONFIG),--record)

signoff-eco-release: eco-gds eco-views eco-sources eco-synth
	$(call signoff_pair,$(SIGNOFF_ECO_CONFIG),$(SIGNOFF_ECO_900_CONFIG),--release,_release)

# the release bars at both grades, side by side as above
signoff-release: gds views
	status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release \
	  > build/signoff/release.log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_900_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release_900 \
	  > build/signoff/release_900.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff/release.log build/signoff/release_900.log; \
	exit $$status

# the test command of the README, as CI runs it
CI_STEPS := signoff-function signoff-function-900 signoff-function-eco xcheck xcheck-selftest bench-verdict-selftest bench-clock-gating bench-gate-mutants bench-seeds bench-seeds-selftest synth placed check-constraints-selftest \
  check-floorplan check-floorplan-selftest equivalence equivalence-selftest signoff-early

test ci:
	scripts/run_checks.sh $(CI_STEPS)

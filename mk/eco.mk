# Release 1.2: the prefetcher's read position as an ECO on release 1.1's routed
# database. The frozen RTL, testbench and model are copied and patched here, so
# that every target of release 1.1 still builds its own design unchanged.
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_RTL))
ECO_MODEL := $(ECO_SRC)/model/btb_ref_pkg.sv
ECO_TB := $(ECO_SRC)/tb/melanite_btb_tb.sv

.PHONY: eco-sources

# A file is rewritten only when its patched content changes, so that a new
# checkout does not rebuild what depends on it.
eco-sources: $(ECO_WORK)/sources.sha256

$(ECO_WORK)/sources.sha256: FORCE
	set -e; patched=$(ECO_WORK)/patched.$$$$; rm -rf $$patched; mkdir -p $$patched $(ECO_SRC); \
	cp -r rtl tb model $$patched/; \
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -d $$patched -p1 < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; done; \
	test -z "$$(find $$patched -name '*.rej' -o -name '*.orig')"; \
	(cd $$patched && find rtl tb model -type f | sort) | while read -r file; do \
	  mkdir -p $(ECO_SRC)/$$(dirname $$file); \
	  cmp -s $$patched/$$file $(ECO_SRC)/$$file || cp $$patched/$$file $(ECO_SRC)/$$file; done; \
	rm -rf $$patched; \
	(cd $(ECO_SRC) && find rtl tb model -type f | sort | xargs sha256sum) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# bench of the ECO configuration: the patched RTL, testbench and model, with
# the probes that confirm the read position's cases, in the runs of release 1.1
# and the runs that reach those cases (window and ring make them too)
ECO_NEW_RUNS ?= behind resume
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS)
ECO_PROBES := $(ECO_SRC)/tb/read_position_probes.sv
eco_bench_sources = sim/btb_macro_fault_pkg.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv \
  sim/AND2x2_ASAP7_75t_R.sv $(2)/macros/fakeram7_256x32.v $(2)/macros/fakeram_256x64.v $(1) $(ECO_MODEL) $(ECO_TB) \
  $(ECO_PROBES)

# eco_bench(rtl, work folder, runs): the bench's make with the sources swapped
eco_bench = $(MAKE) --no-print-directory BENCH_WORK=$(2) BENCH_RTL="$(1)" \
  BENCH_SOURCES="$(call eco_bench_sources,$(1),$(2))" BENCH_RUNS="$(3)" GATE_RTL_DIR=$(ECO_SRC)/rtl

.PHONY: eco-bench eco-bench-release11 eco-bench-clock-gating eco-bench-gate-mutants eco-xcheck

eco-bench: eco-sources
	$(call eco_bench,$(ECO_RTL),$(ECO_WORK)/tb,$(ECO_BENCH_RUNS)) bench

# clock gating runs with the work rule, gate mutants and the four-state reset run
# on the patched RTL
eco-bench-clock-gating: eco-sources
	$(call eco_bench,$(ECO_RTL),$(ECO_WORK)/tb,$(ECO_BENCH_RUNS)) bench-clock-gating

eco-bench-gate-mutants: eco-sources
	$(call eco_bench,$(ECO_RTL),$(ECO_WORK)/tb,$(BENCH_RUNS)) bench-gate-mutants

eco-xcheck: eco-sources
	$(call eco_bench,$(ECO_RTL),$(ECO_WORK)/tb,$(ECO_BENCH_RUNS)) xcheck xcheck-selftest

# The new runs on release 1.1's RTL: each must fail, on the cases that the
# release's faults leave open.
eco-bench-release11: eco-sources
	test -n "$(ECO_NEW_RUNS)"
	! $(call eco_bench,$(BENCH_RTL),$(ECO_WORK)/tb_release11,$(ECO_NEW_RUNS)) bench-verilator
	for run in $(ECO_NEW_RUNS); do \
	  grep -q 'BENCH FAIL' $(ECO_WORK)/tb_release11/logs/verilator-$$run.log \
	    || { echo "eco: run $$run passes on release 1.1's RTL"; exit 1; }; \
	  grep -m 6 'ERROR\|error' $(ECO_WORK)/tb_release11/logs/verilator-$$run.log; done
	@echo "each new run fails on release 1.1's RTL, as it must"

# scan shift through every chain and power on the ECO's routed netlist; the
# chains are release 1.1's, which the ECO leaves as they were
.PHONY: eco-scan-shift eco-power-ratios eco-power-ratios-random eco-cell-figures eco-layout-checks

# placed cells, SLVT share and outline of the ECO's layout
eco-cell-figures: eco-gds
	$(MAKE) --no-print-directory CELL_FIGURES_DEF=$(ECO_ROUTE)/final.def cell-figures

eco-scan-shift: eco-gds
	$(MAKE) --no-print-directory SCAN_NETLIST=$(ECO_ROUTE)/final.v SCAN_WORK=$(ECO_WORK)/scan \
	  scan-shift scan-shift-selftest

eco_power = $(MAKE) --no-print-directory POWER_NETLIST=$(ECO_ROUTE)/final.v \
  POWER_SPEF=$(ECO_ROUTE)/views/melanite_btb_tt.spef POWER_WORK=$(ECO_WORK)/power \
  POWER_SOURCES="$(ECO_WORK)/power/cells/cells.v sim/ICGx1_ASAP7_75t_R.sv $(ECO_WORK)/power/cells/clock_gates.sv \
    sim/btb_macro_fault_pkg.sv sim/fakeregfile_64x64.sv $(BENCH_WORK)/macros/fakeram7_256x32.v \
    $(BENCH_WORK)/macros/fakeram_256x64.v $(ECO_ROUTE)/final.v $(ECO_MODEL) $(ECO_TB) tests/power/$(POWER_TOP).sv"

# Held idle inputs are the budget's own case, as in release 1.1's layout checks.
# With random idle inputs the ratios are figures, and the logic group is known to
# exceed its budget (port buffers), so that run is not among the checks.
eco-power-ratios: eco-views
	$(eco_power) POWER_INPUTS=quiet power-ratios

eco-power-ratios-random: eco-views
	$(eco_power) POWER_INPUTS=random power-ratios

# every project check of release 1.2's database and patched RTL
eco-layout-checks: eco-equivalence eco-layout-selftest eco-clock-report eco-cell-figures eco-scan-shift eco-power-ratios eco-views-check \
  eco-bench-clock-gating eco-bench-gate-mutants eco-xcheck eco-bench-release11

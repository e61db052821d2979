# Release 1.4: the way disable as a metal-only ECO on release 1.3's layout F7.
# The frozen RTL, testbench, model and simulation models are copied and patched
# here, so that every target of release 1.3 still builds F7 unchanged.
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/rtl_reset.patch eco/bench_reset.patch)
ECO_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(ECO_RTL))
ECO_MODEL := $(ECO_SRC)/model/btb_ref_pkg.sv
ECO_TB := $(ECO_SRC)/tb/melanite_btb_tb.sv
ECO_PROBES := $(ECO_SRC)/tb/read_position_probes.sv

# release 1.4's RTL, without the reset repair, for the runs that must fail on it
ECO_RELEASE14_SRC := $(ECO_WORK)/release14
ECO_RELEASE14_RTL := $(patsubst $(ECO_SRC)/%,$(ECO_RELEASE14_SRC)/%,$(ECO_RTL))

.PHONY: eco-sources

# eco_patch(folder, patches, source folders): the source folders patched in a
# scratch copy, then copied into the folder file by file where they differ
define eco_patch
patched=$(ECO_WORK)/patched.$$$$; rm -rf $$patched; mkdir -p $$patched $(1); \
	cp -r $(3) $$patched/; \
	for patch in $(2); do \
	  patch --quiet --forward --no-backup-if-mismatch -d $$patched -p1 < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; done; \
	test -z "$$(find $$patched -name '*.rej' -o -name '*.orig')"; \
	(cd $$patched && find $(3) -type f | sort) | while read -r file; do \
	  mkdir -p $(1)/$$(dirname $$file); \
	  cmp -s $$patched/$$file $(1)/$$file || cp $$patched/$$file $(1)/$$file; done; \
	rm -rf $$patched
endef

# A file is rewritten only when its patched content changes, so that a new
# checkout does not rebuild what depends on it.
eco-sources: $(ECO_WORK)/sources.sha256

$(ECO_WORK)/sources.sha256: FORCE
	set -e; \
	$(call eco_patch,$(ECO_SRC),$(ECO_PATCHES),rtl tb model sim); \
	$(call eco_patch,$(ECO_RELEASE14_SRC),eco/rtl.patch,rtl); \
	{ (cd $(ECO_SRC) && find rtl tb model sim -type f | sort | xargs sha256sum); \
	  (cd $(ECO_WORK) && find $(notdir $(ECO_RELEASE14_SRC)) -type f | sort | xargs sha256sum); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The patched sources are remade by the rule above, which rewrites a file only
# when its content changes.
$(ECO_RTL) $(ECO_MODEL) $(ECO_TB) $(ECO_PROBES) $(ECO_RELEASE14_RTL): $(ECO_WORK)/sources.sha256 ;

# bench of the ECO configurations: the patched RTL, testbench, model and
# simulation models, in the runs of release 1.3, the way disable runs and the
# reset edge runs
ECO_NEW_RUNS ?= way_each way_all way_inflight way_bist way_reset
ECO_RESET_RUNS ?= reset_edge mbist_probe
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS) $(ECO_RESET_RUNS)
eco_bench_sources = $(ECO_SRC)/sim/btb_macro_fault_pkg.sv $(ECO_SRC)/sim/fakeregfile_64x64.sv \
  $(ECO_SRC)/sim/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/sim/AND2x2_ASAP7_75t_R.sv \
  $(2)/macros/fakeram7_256x32.v $(2)/macros/fakeram_256x64.v $(1) $(ECO_MODEL) $(ECO_TB) $(ECO_PROBES)

# eco_bench(rtl, work folder, runs): the bench's make with the sources swapped
eco_bench = $(MAKE) --no-print-directory BENCH_WORK=$(2) BENCH_RTL="$(1)" \
  BENCH_SOURCES="$(call eco_bench_sources,$(1),$(2))" BENCH_RUNS="$(3)" GATE_RTL_DIR=$(ECO_SRC)/rtl

.PHONY: eco-bench eco-bench-clock-gating eco-bench-gate-mutants eco-xcheck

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

# the way disable runs on release 1.3's RTL with the patched bench, in both
# simulators: each must fail, with an entry that differs from the model's.
# The logs and the file list are made afresh, so that no earlier run is judged.
ECO_RELEASE13_WORK := $(ECO_WORK)/tb_release13
ECO_MISMATCH := ^BENCH ERROR .*: end slot [0-7] taken [01], model [0-7] taken

.PHONY: eco-bench-release13

eco-bench-release13: eco-sources
	rm -rf $(ECO_RELEASE13_WORK)/logs $(ECO_RELEASE13_WORK)/files.f
	-$(call eco_bench,$(BENCH_RTL),$(ECO_RELEASE13_WORK),$(ECO_NEW_RUNS)) -k bench > $(ECO_RELEASE13_WORK).log 2>&1
	@status=0; for simulator in $(BENCH_SIMULATORS); do for run in $(ECO_NEW_RUNS); do \
	  log=$(ECO_RELEASE13_WORK)/logs/$$simulator-$$run.log; \
	  if grep -q 'BENCH FAIL' $$log && grep -q '$(ECO_MISMATCH)' $$log; then \
	    echo "fails on release 1.3: $$simulator $$run: $$(grep -m 1 '$(ECO_MISMATCH)' $$log | tr -s ' ')"; \
	  else \
	    echo "FAIL $$simulator $$run: no entry differs from the model on release 1.3's RTL"; status=1; \
	  fi; done; done; exit $$status

# the reset edge runs on release 1.4's RTL with the patched bench, in both
# simulators: each must fail, with a transfer at the fourth edge of a core reset
# or a PROBE_COUNT short of the probes transferred. Logs and the file list are
# made afresh.
ECO_RELEASE14_WORK := $(ECO_WORK)/tb_release14
ECO_RESET_DEFECT.reset_edge := ^BENCH ERROR .*: update transferred at the fourth edge with rst_n low
ECO_RESET_DEFECT.mbist_probe := ^BENCH ERROR .*: PROBE_COUNT reads [0-9a-f]* in mbist mode, expected

.PHONY: eco-bench-release14

eco-bench-release14: eco-sources
	rm -rf $(ECO_RELEASE14_WORK)/logs $(ECO_RELEASE14_WORK)/files.f
	-$(call eco_bench,$(ECO_RELEASE14_RTL),$(ECO_RELEASE14_WORK),$(ECO_RESET_RUNS)) -k bench > $(ECO_RELEASE14_WORK).log 2>&1
	@status=0; for simulator in $(BENCH_SIMULATORS); do \
	  $(foreach run,$(ECO_RESET_RUNS),log=$(ECO_RELEASE14_WORK)/logs/$$simulator-$(run).log; \
	  if test -n '$(ECO_RESET_DEFECT.$(run))' && grep -q 'BENCH FAIL' $$log && grep -q '$(ECO_RESET_DEFECT.$(run))' $$log; then \
	    echo "fails on release 1.4: $$simulator $(run): $$(grep -m 1 '$(ECO_RESET_DEFECT.$(run))' $$log | tr -s ' ')"; \
	  else \
	    echo "FAIL $$simulator $(run): no such error on release 1.4's RTL"; status=1; \
	  fi;) done; exit $$status

# the way disable and reset edge runs in Verilator on a routed netlist, the
# ECO's unless told otherwise, with the kit's cells as the power runs read them
# and the stuck-at hooks bound to the way macros as on the RTL
ECO_NETLIST ?= build/eco/route/final.v
ECO_NETLIST_WORK := $(ECO_WORK)/tb_netlist
ECO_NETLIST_SOURCES = $(POWER_WORK)/cells/cells.v $(ECO_SRC)/sim/ICGx1_ASAP7_75t_R.sv $(ECO_NETLIST_WORK)/clock_gates.sv \
  $(ECO_SRC)/sim/btb_macro_fault_pkg.sv $(ECO_SRC)/sim/fakeregfile_64x64.sv \
  $(ECO_NETLIST_WORK)/macros/fakeram7_256x32.v $(ECO_NETLIST_WORK)/macros/fakeram_256x64.v \
  $(ECO_NETLIST) $(ECO_MODEL) $(ECO_TB)

.PHONY: eco-bench-netlist

# the clock gate model under the name of every clock gate cell in the netlist
$(ECO_NETLIST_WORK)/clock_gates.sv: $(ECO_NETLIST) $(ECO_SRC)/sim/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	rm -f $@
	for master in $$(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(ECO_NETLIST) | sort -u); do \
	  test $$master = ICGx1_ASAP7_75t_R || sed "s/^module ICGx1_ASAP7_75t_R /module $$master /" $(ECO_SRC)/sim/ICGx1_ASAP7_75t_R.sv >> $@; \
	done
	touch $@

eco-bench-netlist: eco-sources $(ECO_NETLIST) $(POWER_WORK)/cells/cells.v $(ECO_NETLIST_WORK)/clock_gates.sv
	rm -f $(ECO_NETLIST_WORK)/files.f
	$(MAKE) --no-print-directory BENCH_WORK=$(ECO_NETLIST_WORK) BENCH_SOURCES="$(ECO_NETLIST_SOURCES)" \
	  BENCH_RUNS="$(ECO_NEW_RUNS) $(ECO_RESET_RUNS)" bench-verilator

BENCH_RUNS := workload idle half redirect override update reset mbist ring window behind resume mixed
BENCH_TOP := melanite_btb_tb
BENCH_SEED ?= 1
BENCH_PERIOD := +period_ns=1.25
BENCH_WORK := build/tb
BENCH_THREADS ?= 2

# packages ahead of the modules that import them
BENCH_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SOURCES := sim/btb_macro_fault_pkg.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AND2x2_ASAP7_75t_R.sv \
  $(BENCH_WORK)/macros/fakeram7_256x32.v $(BENCH_WORK)/macros/fakeram_256x64.v \
  $(BENCH_RTL) model/btb_ref_pkg.sv tb/melanite_btb_tb.sv tb/read_position_probes.sv

VERILATOR_BENCH := $(BENCH_WORK)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-poppy bench-always bench-clock-gating xcheck xcheck-selftest $(addprefix bench-,$(BENCH_RUNS))

# the simulators of the bench, in the names of its logs
BENCH_SIMULATORS := verilator poppy

bench: $(addprefix bench-,$(BENCH_SIMULATORS))

# The kit's fakeram models OR each write into the old word. The run-time copies
# write the word instead, as the sign-off command does.
$(BENCH_WORK)/macros/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_WORK)/files.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

$(VERILATOR_BENCH): $(BENCH_WORK)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top $(BENCH_TOP) -Mdir $(BENCH_WORK)/verilator -j $(BENCH_THREADS) \
	  -f $(BENCH_WORK)/files.f > $(BENCH_WORK)/verilator-build.log 2>&1 \
	  || { tail -30 $(BENCH_WORK)/verilator-build.log; exit 1; }

# A run passes when its last line, after the simulator's own closing lines, is
# BENCH PASS, no line says BENCH FAIL or reports a failed assertion, and the
# simulator exited with 0, which it does not after a failed assertion.
# Every run is judged, and the target fails if any run failed.
define bench_verdicts
	@status=0; for run in $(2); do \
	  log=$(BENCH_WORK)/logs/$(1)-$$run.log; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log \
	     && ! grep -qi 'assertion failed' $$log && [ "$$(cat $$log.status 2>/dev/null)" = 0 ]; then \
	    echo "pass $(1) $$run"; \
	  else \
	    grep -m 8 -i 'BENCH ERROR\|BENCH FAIL\|%Error\|%Fatal\|FATAL\|assertion failed' $$log; \
	    echo "FAIL $(1) $$run (exit status $$(cat $$log.status 2>/dev/null || echo unknown))"; status=1; \
	  fi; \
	done; exit $$status
endef

$(BENCH_WORK)/logs/verilator-%.log: $(VERILATOR_BENCH) bench-always
	mkdir -p $(@D)
	/usr/bin/time -f 'seconds %e' -o $@.time $(VERILATOR_BENCH) +verilator+quiet +test=$* +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $@ 2>&1; \
	  echo $$? > $@.status
	@echo "verilator $* $$(cat $@.time)"

$(BENCH_WORK)/logs/poppy-%.log: $(BENCH_WORK)/files.f bench-always
	mkdir -p $(@D)
	/usr/bin/time -f 'seconds %e' -o $@.time poppy sim --threads $(BENCH_THREADS) -f $(BENCH_WORK)/files.f --top $(BENCH_TOP) \
	  --timescale 1ns/1ps --seed $(BENCH_SEED) +test=$* +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $@ 2>&1; \
	  echo $$? > $@.status
	@echo "poppy $* $$(cat $@.time)"

# A log that ends in BENCH PASS must still fail with a failed assertion in it,
# or with a simulator that exited with an error.
.PHONY: bench-verdict-selftest bench-verdict-one
bench-verdict-selftest:
	mkdir -p $(BENCH_WORK)/logs
	printf '%s\n' '[100] %Error: btb_lookup.sv:296: Assertion failed in melanite_btb_tb.dut.u_lookup' 'BENCH PASS' \
	  > $(BENCH_WORK)/logs/selftest-assertion.log
	echo 0 > $(BENCH_WORK)/logs/selftest-assertion.log.status
	printf '%s\n' 'BENCH PASS' > $(BENCH_WORK)/logs/selftest-status.log
	echo 1 > $(BENCH_WORK)/logs/selftest-status.log.status
	! $(MAKE) --no-print-directory bench-verdict-one VERDICT_RUN=assertion
	! $(MAKE) --no-print-directory bench-verdict-one VERDICT_RUN=status
	@echo "pass bench-verdict-selftest (a failed assertion and an exit status of 1 each fail the run)"

bench-verdict-one:
	$(call bench_verdicts,selftest,$(VERDICT_RUN))

bench-verilator: $(addprefix $(BENCH_WORK)/logs/verilator-,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_verdicts,verilator,$(BENCH_RUNS))

bench-poppy: $(addprefix $(BENCH_WORK)/logs/poppy-,$(addsuffix .log,$(BENCH_RUNS)))
	$(call bench_verdicts,poppy,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_WORK)/logs/verilator-%.log $(BENCH_WORK)/logs/poppy-%.log
	$(call bench_verdicts,verilator,$*)
	$(call bench_verdicts,poppy,$*)

# clock gating runs: the bench with the monitors bound to the clock gate, macro
# clock and isolation cells and to the units, in the three runs of the power
# figures and in the update run, whose duplicate invalidation writes the way
# macro rule needs (the sign-off configuration lists idle, half and update as
# an extra bench)
GATING_RUNS := idle half workload
GATING_MORE_RUNS := update

# written whole and then moved, since two targets may make it at once
$(BENCH_WORK)/gating/files.f: $(BENCH_WORK)/files.f tests/clock_gating/clock_monitors.sv
	mkdir -p $(@D)
	{ cat $<; echo tests/clock_gating/clock_monitors.sv; } > $@.$$$$ && mv $@.$$$$ $@

$(BENCH_WORK)/gating/verilator/V$(BENCH_TOP): $(BENCH_WORK)/gating/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top $(BENCH_TOP) -Mdir $(BENCH_WORK)/gating/verilator -j $(BENCH_THREADS) \
	  -f $< > $(BENCH_WORK)/gating/verilator-build.log 2>&1 \
	  || { tail -30 $(BENCH_WORK)/gating/verilator-build.log; exit 1; }

# open fractions and work of the three windows, one line a gate, printed
# ahead of the verdicts so that a failing run still shows them
bench-clock-gating: $(BENCH_WORK)/gating/verilator/V$(BENCH_TOP)
	mkdir -p $(BENCH_WORK)/logs
	for run in $(GATING_RUNS) $(GATING_MORE_RUNS); do \
	  $< +verilator+quiet +test=$$run +clock_gating +gating_work +seed=$(BENCH_SEED) $(BENCH_PERIOD) \
	    > $(BENCH_WORK)/logs/verilator-gating-$$run.log 2>&1; \
	  echo $$? > $(BENCH_WORK)/logs/verilator-gating-$$run.log.status; \
	done
	python3 tests/clock_gating/gating_table.py \
	  $(foreach run,$(GATING_RUNS),--$(run) $(BENCH_WORK)/logs/verilator-gating-$(run).log) \
	  | tee $(BENCH_WORK)/logs/gating-table.txt; echo $${PIPESTATUS[0]} > $(BENCH_WORK)/logs/gating-table.status
	$(call bench_verdicts,verilator,$(addprefix gating-,$(GATING_RUNS) $(GATING_MORE_RUNS)))
	test "$$(cat $(BENCH_WORK)/logs/gating-table.status)" = 0

# Four states from power-up, no two-state start: no control output may be
# unknown once reset has acted and the sweep is over.
xcheck: $(BENCH_WORK)/files.f
	mkdir -p $(BENCH_WORK)/logs
	poppy sim --threads $(BENCH_THREADS) -f $(BENCH_WORK)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) \
	  +test=xcheck $(BENCH_PERIOD) > $(BENCH_WORK)/logs/poppy-xcheck.log 2>&1; \
	  echo $$? > $(BENCH_WORK)/logs/poppy-xcheck.log.status
	$(call bench_verdicts,poppy,xcheck)

# The same run with a bench signal that is never driven among the checked
# outputs must fail.
xcheck-selftest: $(BENCH_WORK)/files.f
	mkdir -p $(BENCH_WORK)/logs
	! poppy sim -f tests/cases/xcheck_unknown.f -f $(BENCH_WORK)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --seed $(BENCH_SEED) +test=xcheck $(BENCH_PERIOD) > $(BENCH_WORK)/logs/xcheck-selftest.log 2>&1
	grep -q 'unknown control output: never_driven' $(BENCH_WORK)/logs/xcheck-selftest.log
	@echo "pass xcheck-selftest (the bad input fails as it must)"

# Clock gate mutants: each case in tests/cases/gate_*.sed changes one gate's
# enable in a copy of the RTL, and must fail the monitors (an enable stuck
# open) or the bench (a term taken out of the enable).
GATE_CASES ?= $(sort $(wildcard tests/cases/gate_*.sed))
GATE_RTL_DIR ?= rtl
GATE_SIM := poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(BENCH_THREADS) --seed $(BENCH_SEED) \
  +seed=$(BENCH_SEED) $(BENCH_PERIOD)

.PHONY: bench-gate-mutants

bench-gate-mutants: $(BENCH_WORK)/files.f $(BENCH_WORK)/gating/files.f
	SIM="$(GATE_SIM)" BENCH_FILES=$(BENCH_WORK)/files.f GATING_FILES=$(BENCH_WORK)/gating/files.f RTL_DIR=$(GATE_RTL_DIR) \
	  BENCH_RUNS="$(BENCH_RUNS)" GATING_RUNS="$(GATING_RUNS)" \
	  tests/clock_gating/gate_mutants.sh $(BENCH_WORK)/gate_mutants $(GATE_CASES)

# Seed scan: the mixed and mixed +overlap runs over many seeds, in Verilator
# and in the simulator. The sign-off set runs seeds 1 and 2 only.
SEED_FIRST ?= 1
SEED_LAST ?= 1000
SEED_JOBS ?= 4

.PHONY: bench-seeds bench-seeds-sim bench-seeds-selftest

bench-seeds: $(VERILATOR_BENCH)
	scripts/seed_scan.sh $(BENCH_WORK)/seeds/verilator $(SEED_FIRST) $(SEED_LAST) $(SEED_JOBS) \
	  $(VERILATOR_BENCH) +verilator+quiet

bench-seeds-sim: $(BENCH_WORK)/files.f
	scripts/seed_scan.sh $(BENCH_WORK)/seeds/sim $(SEED_FIRST) $(SEED_LAST) $(SEED_JOBS) \
	  poppy sim --threads 1 -f $(BENCH_WORK)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed @SEED@

# a run that prints BENCH FAIL, and one that never ends with BENCH PASS, must
# fail the scan
bench-seeds-selftest:
	! scripts/seed_scan.sh $(BENCH_WORK)/seeds/selftest_fail 1 2 2 echo BENCH FAIL > $(BENCH_WORK)/seeds-selftest.log 2>&1
	grep -q 'SEED SCAN FAIL 4 of 4 runs' $(BENCH_WORK)/seeds-selftest.log
	! scripts/seed_scan.sh $(BENCH_WORK)/seeds/selftest_silent 1 1 2 true > $(BENCH_WORK)/seeds-selftest.log 2>&1
	grep -q 'SEED SCAN FAIL 2 of 2 runs' $(BENCH_WORK)/seeds-selftest.log
	scripts/seed_scan.sh $(BENCH_WORK)/seeds/selftest_pass 1 1 2 sh -c 'echo BENCH PASS' > $(BENCH_WORK)/seeds-selftest.log 2>&1
	@echo "pass bench-seeds-selftest (failing and silent runs fail the scan as they must)"

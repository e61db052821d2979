POWER_WORK := build/power
POWER_RUNS := workload idle half
POWER_NETLIST ?= build/route/final.v
POWER_SPEF ?= build/route/views/melanite_btb_tt.spef
POWER_THREADS ?= 4
POWER_TOP := melanite_btb_power
POWER_INPUTS ?= quiet
POWER_BUDGET ?= signoff/power_budget.txt

# The activity runs at the grade's core clock. The ring clock stays at 10 ns.
POWER_GRADE ?= 800
POWER_PERIOD_NS.800 := 1.25
POWER_PERIOD_NS.900 := 1.111
ifeq ($(POWER_PERIOD_NS.$(POWER_GRADE)),)
  $(error POWER_GRADE must be 800 or 900, not '$(POWER_GRADE)')
endif
POWER_PERIOD_NS := $(POWER_PERIOD_NS.$(POWER_GRADE))
POWER_LIMITS.800 := signoff/melanite_btb.limits.toml
POWER_LIMITS.900 := signoff/melanite_btb_900.limits.toml

# The half-load ratio is held below the specification's 60% with held idle inputs, to keep
# margin for the random case, which may take all of it.
POWER_HALF_LIMIT.quiet := 58.0
POWER_HALF_LIMIT.random := 60.0

.PHONY: power-ratios power-ratios-grades power-ratios-selftest power-figures power-figures-selftest power-runs \
  power-budget-selftest

# cell models from the typical Liberty
POWER_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# The clock gate has a state table that read_liberty skips, so the gate's
# model comes from sim/ like the RTL bench's.
$(POWER_WORK)/cells/cells.v: $(POWER_CELL_LIBS)
	mkdir -p $(@D)
	test $(words $(POWER_CELL_LIBS)) -eq 15
	for library in $(POWER_CELL_LIBS); do echo "read_liberty -ignore_miss_func $$library"; done > $(@D)/cells.ys
	echo "write_verilog -noattr $@" >> $(@D)/cells.ys
	TMPDIR=/tmp yosys -q -s $(@D)/cells.ys > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; exit 1; }

# Layout sizes some clock gates up, so the gate model is repeated under the name
# of every other clock gate cell in the netlist.
$(POWER_WORK)/cells/clock_gates.sv: sim/ICGx1_ASAP7_75t_R.sv $(POWER_NETLIST)
	mkdir -p $(@D)
	rm -f $@
	for master in $$(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $(POWER_NETLIST) | sort -u); do \
	  test $$master = ICGx1_ASAP7_75t_R || sed "s/^module ICGx1_ASAP7_75t_R /module $$master /" $< >> $@; \
	done
	touch $@

# gate-level bench
POWER_SOURCES := $(POWER_WORK)/cells/cells.v sim/ICGx1_ASAP7_75t_R.sv $(POWER_WORK)/cells/clock_gates.sv \
  sim/btb_macro_fault_pkg.sv \
  sim/fakeregfile_64x64.sv $(BENCH_WORK)/macros/fakeram7_256x32.v $(BENCH_WORK)/macros/fakeram_256x64.v \
  $(POWER_NETLIST) model/btb_ref_pkg.sv tb/melanite_btb_tb.sv tests/power/$(POWER_TOP).sv

# The 900 MHz clock's half period of 555.5 ps needs a finer step than the bench's 1 ps,
# which would round the clock to 1.112 ns. The file list is rewritten only when it changes.
POWER_SIM_OPTIONS := --timescale-override /100fs

$(POWER_WORK)/gl/files.f: $(POWER_SOURCES) FORCE
	mkdir -p $(@D)
	printf '%s\n' $(POWER_SIM_OPTIONS) $(POWER_SOURCES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Instances such as _1234_ are traced only with --trace-underscore.
$(POWER_WORK)/gl/obj/V$(POWER_TOP): $(POWER_WORK)/gl/files.f
	verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top $(POWER_TOP) -Mdir $(POWER_WORK)/gl/obj \
	  -j $(POWER_THREADS) -f $< > $(POWER_WORK)/gl/build.log 2>&1 \
	  || { tail -30 $(POWER_WORK)/gl/build.log; exit 1; }

# Data and id inputs either hold while their valid is low, as behind a
# neighbour's output register, or take a random value in every such cycle.
POWER_INPUT_FLAGS.quiet := +quiet_inputs
POWER_INPUT_NOTE.quiet := data inputs hold while their valid is low
POWER_INPUT_FLAGS.random :=
POWER_INPUT_NOTE.random := data inputs take random values while their valid is low
ifeq ($(filter quiet random,$(POWER_INPUTS)),)
  $(error POWER_INPUTS must be quiet or random, not '$(POWER_INPUTS)')
endif
POWER_GL := $(POWER_WORK)/gl/$(POWER_GRADE)
POWER_DUMP := $(POWER_GL)/$(POWER_INPUTS)

# activity of each run's window, with either stimulus, at the grade's clock
define power_dump
$(POWER_GL)/$(1)/%.vcd: $(POWER_WORK)/gl/obj/V$(POWER_TOP)
	mkdir -p $$(@D)
	$$< +verilator+quiet +test=$$* +seed=1 +period_ns=$(POWER_PERIOD_NS) $(POWER_INPUT_FLAGS.$(1)) +power_vcd=$$@ \
	  > $$(@D)/$$*.log 2>&1 || { rm -f $$@; tail -20 $$(@D)/$$*.log; exit 1; }
	grep -q '^POWER RUN DONE' $$(@D)/$$*.log || { rm -f $$@; exit 1; }
endef
$(foreach inputs,quiet random,$(eval $(call power_dump,$(inputs))))
.PRECIOUS: $(POWER_WORK)/gl/%.vcd $(POWER_WORK)/busiest/%.vcd

# The group budget was measured with held idle inputs and holds that case alone. With
# random ones the groups are only reported.
POWER_BUDGET_ARGUMENTS.quiet = --budget $(POWER_BUDGET) --period-ns $(POWER_PERIOD_NS)
POWER_BUDGET_ARGUMENTS.random :=

power-ratios: $(addprefix $(POWER_DUMP)/,$(addsuffix .vcd,$(POWER_RUNS)))
	@echo "activity: gate-level simulation of $(POWER_NETLIST) at $(POWER_PERIOD_NS) ns, dumped in these windows"
	@echo "grade $(POWER_GRADE), inputs: $(POWER_INPUTS) ($(POWER_INPUT_NOTE.$(POWER_INPUTS)))" \
	  | tee $(POWER_DUMP)/power_ratios.log
	@grep -h '^POWER WINDOW' $(addprefix $(POWER_DUMP)/,$(addsuffix .log,$(POWER_RUNS)))
	set -o pipefail; status=0; rm -f $(POWER_DUMP)/instances_*.txt; \
	SPEED_GRADE=$(POWER_GRADE) POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_HALF_LIMIT_PCT=$(POWER_HALF_LIMIT.$(POWER_INPUTS)) \
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_INSTANCES=$(POWER_DUMP) \
	  POWER_VCD_WORKLOAD=$(POWER_DUMP)/workload.vcd POWER_VCD_IDLE=$(POWER_DUMP)/idle.vcd \
	  POWER_VCD_HALF=$(POWER_DUMP)/half.vcd \
	  sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_ratios.tcl 2>&1 \
	  | grep -v '^Warning 1212' | tee -a $(POWER_DUMP)/power_ratios.log || status=1; \
	echo "standard-cell power by clock branch and cell kind, mW" | tee -a $(POWER_DUMP)/power_ratios.log; \
	python3 scripts/power_groups.py $(POWER_BUDGET_ARGUMENTS.$(POWER_INPUTS)) $(POWER_NETLIST) \
	  $(addprefix $(POWER_DUMP)/instances_,workload.txt half.txt idle.txt) \
	  | tee -a $(POWER_DUMP)/power_ratios.log || status=1; \
	exit $$status

# both grades with either stimulus, each run whatever the others give
power-ratios-grades:
	status=0; for grade in 800 900; do for inputs in quiet random; do \
	  $(MAKE) --no-print-directory power-ratios POWER_GRADE=$$grade POWER_INPUTS=$$inputs || status=1; \
	done; done; exit $$status

# A missing activity file must stop the script with an error of its own.
power-ratios-selftest:
	mkdir -p $(POWER_WORK)/selftest
	rm -f $(POWER_WORK)/selftest/missing.vcd
	! POWER_VCD_WORKLOAD=$(POWER_WORK)/selftest/missing.vcd POWER_VCD_IDLE=$(POWER_WORK)/selftest/missing.vcd \
	  POWER_VCD_HALF=$(POWER_WORK)/selftest/missing.vcd \
	  sta -no_init -no_splash -exit scripts/power_ratios.tcl > $(POWER_WORK)/selftest/missing.log 2>&1
	grep -q 'POWER FAIL cannot read .*missing.vcd' $(POWER_WORK)/selftest/missing.log
	! python3 scripts/power_groups.py $(POWER_NETLIST) $(addprefix $(POWER_WORK)/selftest/missing_,workload.txt half.txt idle.txt) \
	  > $(POWER_WORK)/selftest/groups_missing.log 2>&1
	grep -q 'POWER GROUPS FAIL cannot read' $(POWER_WORK)/selftest/groups_missing.log
	@echo "pass power-ratios-selftest (the missing activity and instance files fail as they must)"

# measure only, no ratios: runs, folder of their activity files, log
power_measure = SPEED_GRADE=$(POWER_GRADE) POWER_PERIOD_NS=$(POWER_PERIOD_NS) POWER_NETLIST=$(POWER_NETLIST) \
  POWER_SPEF=$(POWER_SPEF) POWER_RATIOS=0 POWER_RUN_LIST="$(1)" \
  $(foreach run,$(1),POWER_VCD_$(shell echo $(run) | tr a-z A-Z)=$(2)/$(run).vcd) \
  sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_ratios.tcl > $(3).new 2>&1 \
  || { grep 'POWER FAIL' $(3).new || tail -5 $(3).new; exit 1; }; \
  mv $(3).new $(3)

# standard cells and the macro estimate of the three workloads, with either stimulus; the
# macros' figures enabled in every cycle are the grade's, from its limits
POWER_FIGURES_GRADE = --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS.$(POWER_GRADE)) --period-ns $(POWER_PERIOD_NS)
POWER_FIGURES := $(POWER_WORK)/figures/$(POWER_GRADE)

$(POWER_FIGURES)/%.log: $(addprefix $(POWER_GL)/%/,$(addsuffix .vcd,$(POWER_RUNS))) $(POWER_SPEF) scripts/power_ratios.tcl
	mkdir -p $(@D)
	rm -f $(POWER_FIGURES)/power_figures.rst
	$(call power_measure,$(POWER_RUNS),$(POWER_GL)/$*,$@)

power-figures: $(POWER_FIGURES)/quiet.log $(POWER_FIGURES)/random.log
	rm -f $(POWER_FIGURES)/power_figures.rst
	python3 scripts/power_figures.py $(POWER_FIGURES_GRADE) --out $(POWER_FIGURES)/power_figures.rst \
	  quiet=$(POWER_FIGURES)/quiet.log random=$(POWER_FIGURES)/random.log

# every run of the bench against the full-load run, over the bench's windows and
# over the busiest stretch of each run by the count of net changes
POWER_RUNS_WORK := $(POWER_WORK)/runs/$(POWER_GRADE)
POWER_BUSIEST := $(POWER_WORK)/busiest/$(POWER_GRADE)
POWER_BUSIEST_CYCLES := 1000

$(POWER_RUNS_WORK)/bench_%.log: $(addprefix $(POWER_GL)/%/,$(addsuffix .vcd,$(BENCH_RUNS))) $(POWER_SPEF) \
  scripts/power_ratios.tcl
	mkdir -p $(@D)
	rm -f $(POWER_RUNS_WORK)/power_runs_$*.rst
	$(call power_measure,$(BENCH_RUNS),$(POWER_GL)/$*,$@)

$(POWER_WORK)/busiest/%.vcd: $(POWER_WORK)/gl/%.vcd scripts/power_window.py
	python3 scripts/power_window.py --cycles $(POWER_BUSIEST_CYCLES) $< $@

$(POWER_RUNS_WORK)/busiest_%.log: $(addprefix $(POWER_BUSIEST)/%/,$(addsuffix .vcd,$(BENCH_RUNS))) $(POWER_SPEF) \
  scripts/power_ratios.tcl
	mkdir -p $(@D)
	rm -f $(POWER_RUNS_WORK)/power_runs_$*.rst
	$(call power_measure,$(BENCH_RUNS),$(POWER_BUSIEST)/$*,$@)

power-runs: $(POWER_RUNS_WORK)/bench_$(POWER_INPUTS).log $(POWER_RUNS_WORK)/busiest_$(POWER_INPUTS).log
	rm -f $(POWER_RUNS_WORK)/power_runs_$(POWER_INPUTS).rst
	python3 scripts/power_figures.py $(POWER_FIGURES_GRADE) --compare-with workload \
	  --out $(POWER_RUNS_WORK)/power_runs_$(POWER_INPUTS).rst $(addprefix $(POWER_INPUTS)=,$^)

# Each bad report, activity file or window must fail with its own message, and
# so must a comparison with a run that draws less than the others, activity
# measured at the other grade's clock or against its constraints, and a
# half-load limit above the specification's.
POWER_SELFTEST := $(POWER_WORK)/selftest/$(POWER_GRADE)/figures
POWER_OTHER_GRADE := $(if $(filter 800,$(POWER_GRADE)),900,800)
POWER_INPUT_FILES := POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF)

define power_figures_case
	! python3 scripts/power_figures.py $(POWER_FIGURES_GRADE) --out $(POWER_SELFTEST)/$(1).rst $(4) quiet=$(2) \
	  > $(POWER_SELFTEST)/$(1).out 2>&1
	grep -q '$(3)' $(POWER_SELFTEST)/$(1).out
endef

power-figures-selftest: $(POWER_FIGURES)/quiet.log
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)/novcd $(POWER_SELFTEST)/undone $(POWER_SELFTEST)/pins
	! $(POWER_INPUT_FILES) POWER_RATIOS=0 POWER_RUN_LIST="workload half" POWER_VCD_WORKLOAD=$(POWER_GL)/quiet/workload.vcd \
	  sta -no_init -no_splash -exit scripts/power_ratios.tcl > $(POWER_SELFTEST)/no_run.out 2>&1
	grep -q 'POWER FAIL POWER_VCD_HALF names no activity file' $(POWER_SELFTEST)/no_run.out
	! $(POWER_INPUT_FILES) POWER_HALF_LIMIT_PCT=61 POWER_VCD_WORKLOAD=$(POWER_GL)/quiet/workload.vcd \
	  POWER_VCD_IDLE=$(POWER_GL)/quiet/idle.vcd POWER_VCD_HALF=$(POWER_GL)/quiet/half.vcd \
	  sta -no_init -no_splash -exit scripts/power_ratios.tcl > $(POWER_SELFTEST)/half_limit.out 2>&1
	grep -q "POWER FAIL the half-load limit must be a number of at most the specification's 60%" \
	  $(POWER_SELFTEST)/half_limit.out
	! SPEED_GRADE=$(POWER_OTHER_GRADE) $(POWER_INPUT_FILES) POWER_RATIOS=0 POWER_RUN_LIST=idle \
	  POWER_VCD_IDLE=$(POWER_GL)/quiet/idle.vcd sta -no_init -no_splash -threads $(POWER_THREADS) \
	  -exit scripts/power_ratios.tcl > $(POWER_SELFTEST)/other_grade.out 2>&1
	grep -q 'POWER FAIL idle activity is clocked at $(POWER_PERIOD_NS)' $(POWER_SELFTEST)/other_grade.out
	$(call power_figures_case,other_clock,$<,is clocked at $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS.$(POWER_OTHER_GRADE)))
	grep -v '^power split half' $< > $(POWER_SELFTEST)/no_split.log
	$(call power_figures_case,no_split,$(POWER_SELFTEST)/no_split.log,split line of run half)
	sed 's/^POWER MEASURED .*/POWER MEASURED workload half/' $< > $(POWER_SELFTEST)/no_idle.log
	$(call power_figures_case,no_idle,$(POWER_SELFTEST)/no_idle.log,holds the runs half workload)
	grep -v '^POWER MEASURED' $< > $(POWER_SELFTEST)/truncated.log
	$(call power_figures_case,truncated,$(POWER_SELFTEST)/truncated.log,does not end with POWER MEASURED)
	cp $(POWER_GL)/quiet/idle.log $(POWER_SELFTEST)/novcd/idle.log
	sed 's#$(POWER_GL)/quiet/idle.vcd#$(POWER_SELFTEST)/novcd/idle.vcd#' $< > $(POWER_SELFTEST)/novcd.log
	$(call power_figures_case,novcd,$(POWER_SELFTEST)/novcd.log,cannot read $(POWER_SELFTEST)/novcd/idle.vcd)
	grep -v '^POWER RUN DONE' $(POWER_GL)/quiet/idle.log > $(POWER_SELFTEST)/undone/idle.log
	ln -s $(CURDIR)/$(POWER_GL)/quiet/idle.vcd $(POWER_SELFTEST)/undone/idle.vcd
	sed 's#$(POWER_GL)/quiet/idle.vcd#$(POWER_SELFTEST)/undone/idle.vcd#' $< > $(POWER_SELFTEST)/undone.log
	$(call power_figures_case,undone,$(POWER_SELFTEST)/undone.log,has no complete power window)
	cp $(POWER_GL)/quiet/idle.log $(POWER_SELFTEST)/pins/idle.log
	sed '/ ce_in \$$end/d' $(POWER_GL)/quiet/idle.vcd > $(POWER_SELFTEST)/pins/idle.vcd
	sed 's#$(POWER_GL)/quiet/idle.vcd#$(POWER_SELFTEST)/pins/idle.vcd#' $< > $(POWER_SELFTEST)/pins.log
	$(call power_figures_case,pins,$(POWER_SELFTEST)/pins.log,lacks the enable pins of 9 macros)
	$(call power_figures_case,less,$<,FAIL run workload draws more standard-cell power than idle,--compare-with idle)
	! python3 scripts/power_window.py --cycles 1000 $(POWER_SELFTEST)/undone/idle.vcd $(POWER_SELFTEST)/cut.vcd \
	  > $(POWER_SELFTEST)/cut_undone.out 2>&1
	grep -q 'has no complete power window' $(POWER_SELFTEST)/cut_undone.out
	! python3 scripts/power_window.py --cycles 2000 $(POWER_GL)/quiet/idle.vcd $(POWER_SELFTEST)/cut.vcd \
	  > $(POWER_SELFTEST)/cut_long.out 2>&1
	grep -q 'not more than 2000' $(POWER_SELFTEST)/cut_long.out
	@echo "pass power-figures-selftest (the bad reports, activity files, windows, clocks, limit and comparison fail as they must)"

# The example budget is the layout's own measured group table, written by the
# comparison itself, so that it follows any change of the clock gating
# structure. It must pass, and without a group's row, with a row of no group,
# with an unparsed line, without its clock line or with zero budgets the
# comparison must fail.
POWER_BUDGET_TEST := $(POWER_WORK)/selftest/$(POWER_GRADE)/budget
POWER_BUDGET_EXAMPLE := $(POWER_BUDGET_TEST)/measured.txt

define power_budget_case
	! python3 scripts/power_groups.py --budget $(POWER_BUDGET_TEST)/$(1).txt --period-ns $(POWER_PERIOD_NS) $(POWER_NETLIST) \
	  $(addprefix $(POWER_GL)/quiet/instances_,workload.txt half.txt idle.txt) > $(POWER_BUDGET_TEST)/$(1).out 2>&1
	grep -q '$(2)' $(POWER_BUDGET_TEST)/$(1).out
endef

power-budget-selftest:
	rm -rf $(POWER_BUDGET_TEST)
	mkdir -p $(POWER_BUDGET_TEST)
	python3 scripts/power_groups.py --write-budget $(POWER_BUDGET_EXAMPLE) --period-ns $(POWER_PERIOD_NS) $(POWER_NETLIST) \
	  $(addprefix $(POWER_GL)/quiet/instances_,workload.txt half.txt idle.txt) > $(POWER_BUDGET_TEST)/measured.out 2>&1
	python3 scripts/power_groups.py --budget $(POWER_BUDGET_EXAMPLE) --period-ns $(POWER_PERIOD_NS) $(POWER_NETLIST) \
	  $(addprefix $(POWER_GL)/quiet/instances_,workload.txt half.txt idle.txt) > $(POWER_BUDGET_TEST)/example.out 2>&1
	grep 'POWER BUDGET PASS' $(POWER_BUDGET_TEST)/example.out
	grep -v '^logic |' $(POWER_BUDGET_EXAMPLE) > $(POWER_BUDGET_TEST)/no_row.txt
	$(call power_budget_case,no_row,has no row for the group logic)
	{ cat $(POWER_BUDGET_EXAMPLE); echo 'clock, no such branch | 0.1 | 0.1'; } > $(POWER_BUDGET_TEST)/no_group.txt
	$(call power_budget_case,no_group,no such branch of .* is not in)
	{ cat $(POWER_BUDGET_EXAMPLE); echo 'logic 0.60 0.50'; } > $(POWER_BUDGET_TEST)/unparsed.txt
	$(call power_budget_case,unparsed,unparsed line)
	grep -v '^clock |' $(POWER_BUDGET_EXAMPLE) > $(POWER_BUDGET_TEST)/no_clock.txt
	$(call power_budget_case,no_clock,names no clock period)
	sed -E '/^clock \|/!s/[0-9]+\.[0-9]+/0.0/g' $(POWER_BUDGET_EXAMPLE) > $(POWER_BUDGET_TEST)/zero.txt
	$(call power_budget_case,zero,POWER BUDGET FAIL)
	@echo "pass power-budget-selftest (the measured budget passes, and the bad budgets fail as they must)"

POWER_WORK := build/power
POWER_RUNS := workload idle half
POWER_NETLIST ?= build/route/final.v
POWER_SPEF ?= build/route/views/melanite_btb_tt.spef
POWER_THREADS ?= 4
POWER_TOP := melanite_btb_power
POWER_INPUTS ?= quiet

.PHONY: power-ratios power-ratios-selftest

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

$(POWER_WORK)/gl/files.f: $(POWER_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(POWER_SOURCES) > $@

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
POWER_DUMP := $(POWER_WORK)/gl/$(POWER_INPUTS)

# activity of each run's window
$(POWER_DUMP)/%.vcd: $(POWER_WORK)/gl/obj/V$(POWER_TOP)
	mkdir -p $(@D)
	$< +verilator+quiet +test=$* +seed=1 +period_ns=1.25 $(POWER_INPUT_FLAGS.$(POWER_INPUTS)) +power_vcd=$@ \
	  > $(@D)/$*.log 2>&1 || { rm -f $@; tail -20 $(@D)/$*.log; exit 1; }
	grep -q '^POWER RUN DONE' $(@D)/$*.log || { rm -f $@; exit 1; }

power-ratios: $(addprefix $(POWER_DUMP)/,$(addsuffix .vcd,$(POWER_RUNS)))
	@echo "activity: gate-level simulation of $(POWER_NETLIST), dumped in these windows"
	@echo "inputs: $(POWER_INPUTS) ($(POWER_INPUT_NOTE.$(POWER_INPUTS)))" | tee $(POWER_DUMP)/power_ratios.log
	@grep -h '^POWER WINDOW' $(addprefix $(POWER_DUMP)/,$(addsuffix .log,$(POWER_RUNS)))
	set -o pipefail; status=0; rm -f $(POWER_DUMP)/instances_*.txt; \
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_INSTANCES=$(POWER_DUMP) \
	  POWER_VCD_WORKLOAD=$(POWER_DUMP)/workload.vcd POWER_VCD_IDLE=$(POWER_DUMP)/idle.vcd \
	  POWER_VCD_HALF=$(POWER_DUMP)/half.vcd \
	  sta -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_ratios.tcl 2>&1 \
	  | grep -v '^Warning 1212' | tee -a $(POWER_DUMP)/power_ratios.log || status=1; \
	echo "standard-cell power by clock branch and cell kind, mW" | tee -a $(POWER_DUMP)/power_ratios.log; \
	python3 scripts/power_groups.py $(POWER_NETLIST) $(addprefix $(POWER_DUMP)/instances_,workload.txt half.txt idle.txt) \
	  | tee -a $(POWER_DUMP)/power_ratios.log || status=1; \
	exit $$status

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

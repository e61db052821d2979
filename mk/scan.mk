SCAN_NETLIST ?= build/route/final.v
SCAN_CHAINS_REPORT ?= build/flow/reports/asap7/melanite_btb/base/scan_chains.rpt
SCAN_CHAIN_COUNT := 9
SCAN_WORK := build/scan
SCAN_TOP := scan_shift_tb
SCAN_BENCH := tests/scan/macro_black_boxes.v tests/scan/scan_shift_tb.sv
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(addprefix $(SCAN_WORK)/cells/,rvt.v lvt.v slvt.v)

.PHONY: scan-shift scan-shift-selftest

# cell models
# the kit's models are RVT only, and the LVT and SLVT cells are renamed copies
# flop outputs are delayed by 50 ps to keep the zero-delay clock tree from racing
# the scan path
$(SCAN_WORK)/cells/rvt.v: $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
	@test -n "$^" || { echo "scan: no cell models in $(SCAN_CELL_DIR)"; exit 1; }
	mkdir -p $(@D)
	cat $^ | sed 's/^\(\s*buf\) (QN, int_fwire_IQN);/\1 #0.05 (QN, int_fwire_IQN);/' > $@
	! grep -q 'buf (QN' $@
	grep -q 'buf #0.05 (QN' $@

$(SCAN_WORK)/cells/lvt.v: $(SCAN_WORK)/cells/rvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_WORK)/cells/slvt.v: $(SCAN_WORK)/cells/rvt.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# chain lengths, and every scan flop of the netlist on a chain but the listed spares
SCAN_SPARES := flow/spares.tsv

$(SCAN_WORK)/lengths.f: $(SCAN_CHAINS_REPORT) $(SCAN_NETLIST) $(SCAN_SPARES)
	mkdir -p $(@D)
	awk '/^chain / {printf "+chain%d_length=%d\n", $$2, $$4}' $(SCAN_CHAINS_REPORT) > $@.new
	test $$(wc -l < $@.new) -eq $(SCAN_CHAIN_COUNT)
	flops=$$(awk 'NR == FNR {spare[$$1] = 1; next} /^ *SDFH/ && !($$2 in spare)' $(SCAN_SPARES) $(SCAN_NETLIST) | wc -l); \
	on_chains=$$(awk -F= '{total += $$2} END {print total}' $@.new); \
	test $$flops -eq $$on_chains || { echo "scan: $$flops scan flops in the netlist, $$on_chains on chains"; exit 1; }
	mv $@.new $@

# scan_files(netlist, list): the bench, the models and one netlist
define scan_files
	printf '%s\n' $(SCAN_MODELS) $(SCAN_BENCH) $(1) > $(2)
endef

# passes only on a clean exit with every chain passed
scan-shift: $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_WORK)/lengths.f $(SCAN_NETLIST)
	$(if $(scan_simulate),,$(error no simulator command for the scan shift))
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_WORK)/shift.f)
	status=0; /usr/bin/time -f '%e' -o $(SCAN_WORK)/shift.time \
	  $(call scan_simulate,$(SCAN_WORK)/shift.f $(SCAN_WORK)/lengths.f,$(SCAN_TOP),$(SCAN_WORK)/shift.log) || status=$$?; \
	grep '^scan: \|^FIGURE ' $(SCAN_WORK)/shift.log || tail -20 $(SCAN_WORK)/shift.log; \
	echo "scan shift took $$(tail -1 $(SCAN_WORK)/shift.time) s"; \
	test $$status -eq 0 && grep -qx 'FIGURE scan_chains_passed $(SCAN_CHAIN_COUNT)' $(SCAN_WORK)/shift.log \
	  && grep -qx 'SCAN PASS' $(SCAN_WORK)/shift.log

# inputs of chains 4 and 8 swapped in a netlist copy, which must fail both chains
# and the run
scan-shift-selftest: $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_WORK)/lengths.f $(SCAN_NETLIST)
	$(if $(scan_simulate),,$(error no simulator command for the scan shift))
	sed -f tests/cases/scan_inputs_swapped.sed $(SCAN_NETLIST) > $(SCAN_WORK)/swapped.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_WORK)/swapped.v
	$(call scan_files,$(SCAN_WORK)/swapped.v,$(SCAN_WORK)/swapped.f)
	! $(call scan_simulate,$(SCAN_WORK)/swapped.f $(SCAN_WORK)/lengths.f,$(SCAN_TOP),$(SCAN_WORK)/swapped.log)
	grep '^scan: chain .* MISS' $(SCAN_WORK)/swapped.log
	test $$(grep -c '^scan: chain [48] .* MISS' $(SCAN_WORK)/swapped.log) -eq 2
	test $$(grep -c '^scan: chain .* MISS' $(SCAN_WORK)/swapped.log) -eq 2
	grep -x 'FIGURE scan_chains_passed 7' $(SCAN_WORK)/swapped.log
	@echo "pass scan-shift-selftest (the swapped netlist fails as it must)"

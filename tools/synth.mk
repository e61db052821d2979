SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/melanite_btb.v
FLOW_SDC := constraints/flow.sdc
SYNTH_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(SYNTH_LIB_DIR)/$(macro).lib)

EQCHECK_DIR := build/eqcheck
EQCHECK_NETLIST := build/flow/placed.v

.PHONY: synth eqcheck eqcheck-synth eqcheck-selftest equivalence equivalence-selftest

# tool-neutral names for the top Makefile
equivalence: eqcheck
equivalence-selftest: eqcheck-selftest

synth: $(SYNTH_NETLIST)

# cell report by unit, from a second synthesis that keeps the units apart
SYNTH_UNITS_REPORT := $(SYNTH_DIR)/units/cells_by_module.txt

$(SYNTH_UNITS_REPORT): $(SYNTH_DIR)/inputs.sha256 tools/synth_units.tcl
	mkdir -p $(@D)
	gatesyn tools/synth_units.tcl $(@D) $(FLOW_SDC) $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The checkout is laid anew each session, so synthesis follows the content of its
# inputs, not their dates: the stamp is rewritten only when a hash changes.
$(SYNTH_DIR)/inputs.sha256: FORCE
	mkdir -p $(SYNTH_DIR)
	{ sha256sum $(SYNTH_RTL) tools/synth.tcl $(FLOW_SDC) constraints/grades.sdc /opt/signoff/sdc.tcl; gatesyn --version; \
	  echo "speed grade $(SPEED_GRADE)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011\|PROOF-001\|clock gates on test_mode" $(SYNTH_DIR)/synth.log

# prove(folder, netlist[, rtl, synthesis folder]): the RTL against a netlist, with
# scan_out taken off both. scan_in stays on both, since the stages that guide the
# proof have it and it is unobservable while scan_en is held at 0. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs below.
define prove
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top melanite_btb $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(3),$(SYNTH_RTL)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	tclsh tools/eqcheck/strip_ports.tcl $(2) $(1)/in/net.v scan_out
	cp -r $(or $(4),$(SYNTH_DIR))/hints $(1)/in/hints
	sed "s|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBERTY),'$(lib)'))|" \
	  tools/eqcheck/job.yaml > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Only exit 0 passes: a real fault can also end in 2, no answer.
define run_eqcheck
	cd $$(realpath $(1)) && /usr/bin/time -f "%e s" -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out | cut -c1-400; echo "eqcheck exit $$status in $$(tail -1 time.txt)"; \
	  exit $$status
endef

eqcheck: $(SYNTH_NETLIST) $(EQCHECK_NETLIST)
	$(call prove,$(EQCHECK_DIR)/placed,$(EQCHECK_NETLIST))
	$(call run_eqcheck,$(EQCHECK_DIR)/placed)

eqcheck-synth: $(SYNTH_NETLIST)
	$(call prove,$(EQCHECK_DIR)/synth,$(SYNTH_NETLIST))
	$(call run_eqcheck,$(EQCHECK_DIR)/synth)

# The proof must fail on a netlist with one inverter turned into a buffer.
eqcheck-selftest: $(SYNTH_NETLIST)
	$(call prove,$(EQCHECK_DIR)/selftest,$(SYNTH_NETLIST))
	sed -f tests/cases/netlist_inverter_as_buffer.sed $(EQCHECK_DIR)/selftest/in/net.v > $(EQCHECK_DIR)/selftest/changed.v
	! cmp -s $(EQCHECK_DIR)/selftest/in/net.v $(EQCHECK_DIR)/selftest/changed.v
	mv $(EQCHECK_DIR)/selftest/changed.v $(EQCHECK_DIR)/selftest/in/net.v
	( $(call run_eqcheck,$(EQCHECK_DIR)/selftest) ); \
	  if [ $$? -eq 1 ]; then echo "eqcheck finds the changed netlist different, as it must"; \
	  else echo "eqcheck did not find the changed netlist different"; exit 1; fi

FORCE:

# Synthesis of the patched RTL with gatesyn, and the metal-only ECO stages with
# laypnr under ORFS: the way disable on F7's final database (E2), then the core
# reset ECO on E2's. F7 stays in its own results folder, and each stage's
# database goes to a work folder of its own.

ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/melanite_btb.v
ECO_ROUTE := $(ECO_WORK)/route
# release 1.4's layout E2, the base of the core reset ECO, whose layout is the
# ECO configurations' (ECO_ROUTE)
ECO_E2_ROUTE := $(ECO_WORK)/route_e2
ECO_E2_RESULTS := $(ECO_E2_ROUTE)/results/asap7/melanite_btb/base
ECO_RESET_WORK := $(ECO_WORK)/reset
ECO_ROUTE_RESULTS := $(ECO_ROUTE)/results/asap7/melanite_btb/base
ECO_ROUTE_LOGS := $(ECO_ROUTE)/logs/asap7/melanite_btb/base
ECO_ROUTE_REPORTS := $(ECO_ROUTE)/reports/asap7/melanite_btb/base
ECO_F7_CHAINS := build/flow/reports/asap7/melanite_btb/base/scan_chains.rpt
# hold at the fast corner that a new scan connection must keep in the ECO's own timing, in ps
ECO_HOLD_MARGIN ?= 15
ECO_PLAN_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*)

.PHONY: eco-synth eco-plan eco-points eco-layout eco-gds eco-equivalence eco-base-selftest eco-reset-plan \
  eco-reset-base-selftest

# The synthesis and proof targets of synth.mk, on the patched RTL.
eco-synth: eco-sources
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" synth

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): eco-synth ;
endif

# the plan: points, spares and connections, from F7's routed netlist and DEF,
# which must be release 1.3's
ECO_PLAN_INPUTS := $(ROUTE_WORK)/final.v $(ROUTE_WORK)/final.def eco/base.sha256 flow/spares.tsv \
  $(ECO_F7_CHAINS) scripts/eco_plan.py
eco_plan = python3 scripts/eco_plan.py --netlist $(1) --def $(2) --base-digests eco/base.sha256 \
  --liberty $(ECO_PLAN_LIBERTY) --spares flow/spares.tsv --chains $(ECO_F7_CHAINS) \
  --plan $(3)/plan.tcl --used $(3)/spares_used.tsv --chains-out $(3)/scan_chains.rpt --points $(3)/points.tcl

$(ECO_WORK)/plan.tcl $(ECO_WORK)/spares_used.tsv $(ECO_WORK)/scan_chains.rpt $(ECO_WORK)/points.tcl &: $(ECO_PLAN_INPUTS)
	mkdir -p $(ECO_WORK)
	$(call eco_plan,$(ROUTE_WORK)/final.v,$(ROUTE_WORK)/final.def,$(ECO_WORK)) > $(ECO_WORK)/plan.log 2>&1 \
	  || { cat $(ECO_WORK)/plan.log; exit 1; }
	grep -v '^  ' $(ECO_WORK)/plan.log

eco-plan: $(ECO_WORK)/plan.tcl

# An altered base, F7's DEF with one cell moved by a site, must stop the ECO.
eco-base-selftest: $(ECO_PLAN_INPUTS)
	mkdir -p $(ECO_WORK)/base_selftest
	sed -f tests/cases/eco_base_moved.sed $(ROUTE_WORK)/final.def > $(ECO_WORK)/base_selftest/final.def
	! cmp -s $(ROUTE_WORK)/final.def $(ECO_WORK)/base_selftest/final.def
	if $(call eco_plan,$(ROUTE_WORK)/final.v,$(ECO_WORK)/base_selftest/final.def,$(ECO_WORK)/base_selftest) \
	  > $(ECO_WORK)/base_selftest/plan.log 2>&1; then \
	  echo "the ECO plan took an altered base"; exit 1; fi
	grep -F "differs from release 1.3's layout F7" $(ECO_WORK)/base_selftest/plan.log
	test ! -f $(ECO_WORK)/base_selftest/plan.tcl
	@echo "the ECO stops on an altered base, as it must"

# An ECO's own work folder holds its database in place of the flow's stages,
# so that the targets of route.mk serve it too. eco_flow_make(work folder)
eco_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) \
  DESIGN_DIR=$(CURDIR)/flow \
  WORK_HOME=$(CURDIR)/$(1) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES)
ECO_ROUTE_MAKE = $(call eco_flow_make,$(ECO_ROUTE))

# path reports through the mask points on F7, at both grades and corners
ECO_POINTS_F7 := $(ECO_WORK)/points_f7.rpt
eco_points = rm -f $(2).new; \
  for grade in 900 800; do for corner in slow fast; do \
    SPEED_GRADE=$$grade $(ECO_ROUTE_MAKE) WORK_HOME=$(CURDIR)/$(3) run RUN_SCRIPT=$(CURDIR)/eco/points_timing.tcl \
      RUN_LOG_NAME_STEM=eco_points_$${grade}_$$corner PLATFORM_TCL=$(CURDIR)/tools/views_timer.tcl CORNERS=$$corner \
      POINTS_DB=$(CURDIR)/$(1)/6_final.odb POINTS_SPEF=$(CURDIR)/$(4) POINTS_SDC=$(CURDIR)/constraints/func.sdc \
      POINTS_LIST="$(addprefix $(CURDIR)/,$(5))" POINTS_REPORT=$(CURDIR)/$(2).new > $(3)/points_$${grade}_$$corner.log \
      || { tail -20 $(3)/points_$${grade}_$$corner.log; exit 1; }; \
  done; done; mv $(2).new $(2); cat $(2)

$(ECO_POINTS_F7): $(ECO_WORK)/points.tcl eco/points_timing.tcl $(FINAL_SPEF)
	mkdir -p $(ECO_WORK)/points_f7
	$(call eco_points,$(ROUTE_RESULTS),$@,$(ECO_WORK)/points_f7,$(FINAL_SPEF),$(ECO_WORK)/points.tcl)

eco-points: $(ECO_POINTS_F7)

# eco_stage(work folder, stamp, plan, start results folder): one metal-only
# stage on a start database, redone when its plan, its script or the start
# database changes; its final report, DEF, netlist and GDS
define eco_stage
$(2): $(3) $(4)/6_final.odb FORCE
	sha256sum eco/apply_plan.tcl flow/route_global.tcl $(3) $(4)/6_final.odb > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/results/asap7/melanite_btb/base/6_1_fill.odb: $(2)
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects
	mkdir -p $(1)/results/asap7/melanite_btb/base $(1)/logs/asap7/melanite_btb/base $(1)/reports/asap7/melanite_btb/base
	/usr/bin/time -f "eco %e s" -o $(1)/eco.time \
	  $(call eco_flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/apply_plan.tcl RUN_LOG_NAME_STEM=9_eco \
	    ECO_PLAN=$(CURDIR)/$(3) ECO_START_DIR=$(CURDIR)/$(4) \
	    ECO_TOUCHED=$(CURDIR)/$(1)/touched_nets.txt ECO_DELAYS=$(CURDIR)/$(1)/spares_delay.tsv \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cat $(1)/eco.time

$(1)/results/asap7/melanite_btb/base/6_final.odb: $(1)/results/asap7/melanite_btb/base/6_1_fill.odb
	$(call eco_flow_make,$(1)) do-6_report
	cp $(1)/results/asap7/melanite_btb/base/6_1_fill.sdc $(1)/results/asap7/melanite_btb/base/6_final.sdc

$(1)/final.gds: $(1)/results/asap7/melanite_btb/base/6_final.odb
	$(call eco_flow_make,$(1)) do-gds
	cp $(1)/results/asap7/melanite_btb/base/6_final.gds $$@

$(1)/final.def $(1)/final.v &: $(1)/results/asap7/melanite_btb/base/6_final.odb
	$(call eco_flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl RUN_LOG_NAME_STEM=9_eco_def \
	  FINAL_DEF=$(CURDIR)/$(1)/final.def FINAL_VERILOG=$(CURDIR)/$(1)/final.v
endef

# release 1.4's layout E2: the way disable on F7
$(eval $(call eco_stage,$(ECO_E2_ROUTE),$(ECO_WORK)/layout.sha256,$(ECO_WORK)/plan.tcl,$(ROUTE_RESULTS)))

# the core reset ECO on E2: its plan, from E2's routed netlist and DEF, which
# must be release 1.4's
ECO_RESET_PLAN_INPUTS := $(ECO_E2_ROUTE)/final.v $(ECO_E2_ROUTE)/final.def eco/base_e2.sha256 flow/spares.tsv \
  $(ECO_E2_ROUTE)/spares_used.tsv scripts/eco_plan_reset.py scripts/eco_plan.py
eco_plan_reset = python3 scripts/eco_plan_reset.py --netlist $(1) --def $(2) --base-digests eco/base_e2.sha256 \
  --liberty $(ECO_PLAN_LIBERTY) --spares flow/spares.tsv --used $(ECO_E2_ROUTE)/spares_used.tsv \
  --plan $(3)/plan.tcl --used-out $(3)/spares_used.tsv --points $(3)/points.tcl

$(ECO_RESET_WORK)/plan.tcl $(ECO_RESET_WORK)/spares_used.tsv $(ECO_RESET_WORK)/points.tcl &: $(ECO_RESET_PLAN_INPUTS)
	mkdir -p $(ECO_RESET_WORK)
	$(call eco_plan_reset,$(ECO_E2_ROUTE)/final.v,$(ECO_E2_ROUTE)/final.def,$(ECO_RESET_WORK)) \
	  > $(ECO_RESET_WORK)/plan.log 2>&1 || { cat $(ECO_RESET_WORK)/plan.log; exit 1; }
	cat $(ECO_RESET_WORK)/plan.log

eco-reset-plan: $(ECO_RESET_WORK)/plan.tcl

# An altered base, E2's DEF with one cell moved by a site, must stop the core
# reset ECO.
eco-reset-base-selftest: $(ECO_RESET_PLAN_INPUTS)
	mkdir -p $(ECO_RESET_WORK)/base_selftest
	sed -f tests/cases/eco_base_moved.sed $(ECO_E2_ROUTE)/final.def > $(ECO_RESET_WORK)/base_selftest/final.def
	! cmp -s $(ECO_E2_ROUTE)/final.def $(ECO_RESET_WORK)/base_selftest/final.def
	if $(call eco_plan_reset,$(ECO_E2_ROUTE)/final.v,$(ECO_RESET_WORK)/base_selftest/final.def,$(ECO_RESET_WORK)/base_selftest) \
	  > $(ECO_RESET_WORK)/base_selftest/plan.log 2>&1; then \
	  echo "the core reset ECO's plan took an altered base"; exit 1; fi
	grep -F "differs from release 1.4's layout E2" $(ECO_RESET_WORK)/base_selftest/plan.log
	test ! -f $(ECO_RESET_WORK)/base_selftest/plan.tcl
	@echo "the core reset ECO stops on an altered base, as it must"

# the layout of the ECO configurations: the core reset ECO on E2
$(eval $(call eco_stage,$(ECO_ROUTE),$(ECO_RESET_WORK)/layout.sha256,$(ECO_RESET_WORK)/plan.tcl,$(ECO_E2_RESULTS)))

eco-layout: $(ECO_ROUTE_RESULTS)/6_1_fill.odb

eco-gds: $(ECO_ROUTE)/final.gds $(ECO_ROUTE)/final.def $(ECO_ROUTE)/final.v

# the ECO's routed netlist against the patched RTL. The synthesis hints name the
# patched RTL's registers, which the spare flops do not carry, so the proof runs
# without them, and with the resets named, since the spare flops have none.
eco_job = sed -i '/^hints:/d' $(1)/job.yaml && printf 'reset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 4\n' >> $(1)/job.yaml

eco-equivalence: $(ECO_ROUTE)/final.v $(ECO_SYNTH_NETLIST)
	$(call prove,$(ECO_WORK)/eqcheck/routed,$(ECO_ROUTE)/final.v,$(ECO_RTL),$(ECO_SYNTH_DIR))
	$(call eco_job,$(ECO_WORK)/eqcheck/routed)
	$(call run_eqcheck,$(ECO_WORK)/eqcheck/routed)

# The same proof must fail on the ECO's netlist with one inverter turned into a buffer.
.PHONY: eco-equivalence-selftest
eco-equivalence-selftest: $(ECO_ROUTE)/final.v $(ECO_SYNTH_NETLIST)
	$(call prove,$(ECO_WORK)/eqcheck/selftest,$(ECO_ROUTE)/final.v,$(ECO_RTL),$(ECO_SYNTH_DIR))
	$(call eco_job,$(ECO_WORK)/eqcheck/selftest)
	sed -f tests/cases/netlist_inverter_as_buffer.sed $(ECO_WORK)/eqcheck/selftest/in/net.v > $(ECO_WORK)/eqcheck/selftest/changed.v
	! cmp -s $(ECO_WORK)/eqcheck/selftest/in/net.v $(ECO_WORK)/eqcheck/selftest/changed.v
	mv $(ECO_WORK)/eqcheck/selftest/changed.v $(ECO_WORK)/eqcheck/selftest/in/net.v
	( $(call run_eqcheck,$(ECO_WORK)/eqcheck/selftest) ); \
	  if [ $$? -eq 1 ]; then echo "eqcheck finds the changed ECO netlist different, as it must"; \
	  else echo "eqcheck did not find the changed ECO netlist different"; exit 1; fi

# eco_route_make(targets): targets of route.mk on the ECO's database, which make
# must take as made, with the proofs against the patched RTL, the views' proof
# with the ECO's own settings
eco_route_make = $(MAKE) --no-print-directory ROUTE_WORK=$(ECO_ROUTE) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" EQCHECK_DIR=$(ECO_WORK)/eqcheck VIEWS_PROOF_EDIT=eco_job \
  -o $(ECO_ROUTE_RESULTS)/6_1_fill.odb -o $(ECO_ROUTE_RESULTS)/6_final.odb -o $(ECO_ROUTE)/final.gds \
  -o $(ECO_ROUTE)/final.def -o $(ECO_ROUTE)/final.v $(1)

.PHONY: eco-final-timing eco-points-final

# the flow's final timing of the ECO, at both grades in every mode and at both corners
eco-final-timing: eco-gds
	$(call eco_route_make,final-timing)

# path reports through the mask points on the ECO
ECO_POINTS_FINAL := $(ECO_WORK)/points_eco.rpt
$(ECO_POINTS_FINAL): $(ECO_WORK)/points.tcl $(ECO_RESET_WORK)/points.tcl eco/points_timing.tcl eco-final-timing
	mkdir -p $(ECO_WORK)/points_eco
	$(call eco_points,$(ECO_ROUTE_RESULTS),$@,$(ECO_WORK)/points_eco,$(ECO_ROUTE_RESULTS)/6_final_rcx.spef,$(ECO_WORK)/points.tcl $(ECO_RESET_WORK)/points.tcl)

eco-points-final: $(ECO_POINTS_FINAL)

# setup timing at 900 MHz, slow corner, func and mbist, of E2 and E4, each on
# the extraction of its final timing, for the setup margin check.
# eco_setup_timing(results folder, SPEF, table, work folder)
ECO_E2_SETUP := $(ECO_WORK)/setup_e2.rpt
ECO_SETUP := $(ECO_WORK)/setup_e4.rpt
eco_e2_route_make = $(MAKE) --no-print-directory ROUTE_WORK=$(ECO_E2_ROUTE) \
  -o $(ECO_E2_RESULTS)/6_1_fill.odb -o $(ECO_E2_RESULTS)/6_final.odb -o $(ECO_E2_ROUTE)/final.gds \
  -o $(ECO_E2_ROUTE)/final.def -o $(ECO_E2_ROUTE)/final.v $(1)
eco_setup_timing = mkdir -p $(4); rm -f $(3).new; \
  printf '%-6s %-6s %-6s %12s  %s\n' grade mode corner "setup ps" path > $(3).new; \
  for mode in func mbist; do \
    SPEED_GRADE=900 $(ECO_ROUTE_MAKE) WORK_HOME=$(CURDIR)/$(4) run RUN_SCRIPT=$(CURDIR)/eco/setup_timing.tcl \
      RUN_LOG_NAME_STEM=setup_timing_900_$$mode PLATFORM_TCL=$(CURDIR)/tools/views_timer.tcl CORNERS=slow \
      SETUP_DB=$(CURDIR)/$(1)/6_final.odb SETUP_SPEF=$(CURDIR)/$(2) SETUP_SDC=$(CURDIR)/constraints/$$mode.sdc \
      SETUP_MODE=$$mode SETUP_REPORT=$(CURDIR)/$(3).new > $(4)/setup_$$mode.log \
      || { tail -20 $(4)/setup_$$mode.log; exit 1; }; \
  done; mv $(3).new $(3); cat $(3)

.PHONY: eco-setup-timing
eco-setup-timing: eco-gds
	$(call eco_e2_route_make,$(ECO_E2_RESULTS)/6_final_rcx.spef)
	$(call eco_route_make,$(ECO_ROUTE_RESULTS)/6_final_rcx.spef)
	$(call eco_setup_timing,$(ECO_E2_RESULTS),$(ECO_E2_RESULTS)/6_final_rcx.spef,$(ECO_E2_SETUP),$(ECO_WORK)/setup_e2)
	$(call eco_setup_timing,$(ECO_ROUTE_RESULTS),$(ECO_ROUTE_RESULTS)/6_final_rcx.spef,$(ECO_SETUP),$(ECO_WORK)/setup_e4)

.PHONY: eco-clock-leaves eco-clock-report eco-views eco-views-check

# the new flops' clock leaves, at both grades and corners in func and shift
ECO_LEAVES := $(ECO_WORK)/clock_leaves.rpt
$(ECO_LEAVES): eco-final-timing eco/clock_leaves.tcl
	rm -f $@.new
	for grade in 900 800; do for mode in func shift; do for corner in slow fast; do \
	  SPEED_GRADE=$$grade $(ECO_ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/clock_leaves.tcl \
	    RUN_LOG_NAME_STEM=eco_leaves_$${grade}_$${mode}_$$corner PLATFORM_TCL=$(CURDIR)/tools/views_timer.tcl \
	    CORNERS=$$corner LEAVES_DB=$(CURDIR)/$(ECO_ROUTE_RESULTS)/6_final.odb \
	    LEAVES_SPEF=$(CURDIR)/$(ECO_ROUTE_RESULTS)/6_final_rcx.spef LEAVES_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    LEAVES_MODE=$$mode ECO_PLAN=$(CURDIR)/$(ECO_WORK)/plan.tcl LEAVES_REPORT=$(CURDIR)/$@.new \
	    > $(ECO_WORK)/leaves_$${grade}_$${mode}_$$corner.log || { tail -20 $(ECO_WORK)/leaves_$${grade}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	mv $@.new $@
	cat $@

eco-clock-leaves: $(ECO_LEAVES)

# clock insertion and skew at the macros and port registers of the ECO
eco-clock-report: eco-gds
	$(call eco_route_make,CLOCK_STAGE=6_final clock-report)

eco-views: eco-gds
	$(call eco_route_make,views views-figures)

eco-views-check: eco-gds $(ECO_SYNTH_NETLIST)
	$(call eco_route_make,views-check views-check-selftest)

# the ECO's layout with the spares used and the rewired nets, from openroad's
# offscreen renderer
.PHONY: eco-picture
eco-picture: $(ECO_ROUTE)/final.def $(ECO_ROUTE)/spares_used.tsv eco/eco_picture.tcl
	cat $(ECO_E2_ROUTE)/touched_nets.txt $(ECO_ROUTE)/touched_nets.txt | sort -u > $(ECO_ROUTE)/touched_nets_all.txt
	QT_QPA_PLATFORM=offscreen $(ECO_ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/eco/eco_picture.tcl RUN_LOG_NAME_STEM=9_picture_eco \
	  PICTURE_DEF=$(CURDIR)/$(ECO_ROUTE)/final.def PICTURE=$(CURDIR)/$(ECO_ROUTE)/eco.png \
	  PICTURE_SPARES=$(CURDIR)/$(ECO_ROUTE)/spares_used.tsv PICTURE_NETS=$(CURDIR)/$(ECO_ROUTE)/touched_nets_all.txt
	convert $(ECO_ROUTE)/eco.png -colors 64 $(ECO_ROUTE)/eco.png
	ls -l $(ECO_ROUTE)/eco.png

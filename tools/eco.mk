# Release 1.2: synthesis of the patched RTL with gatesyn, and the ECO on release
# 1.1's final database with laypnr under ORFS. The database of release 1.1 stays
# in its own results folder, and the ECO's results go to a variant of their own.

ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/melanite_btb.v
ECO_ROUTE := $(ECO_WORK)/route
ECO_ROUTE_RESULTS := $(ECO_ROUTE)/results/asap7/melanite_btb/base
ECO_ROUTE_LOGS := $(ECO_ROUTE)/logs/asap7/melanite_btb/base
ECO_ROUTE_REPORTS := $(ECO_ROUTE)/reports/asap7/melanite_btb/base
# setup margin of the touched paths at the slow corner with the flow's extraction, in ps
ECO_SETUP_MARGIN ?= 50
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-equivalence

# The synthesis and proof targets of synth.mk, on the patched RTL.
eco_synth_make = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"

eco-synth: eco-sources
	$(eco_synth_make) synth

# The netlist is remade by the call above, which rewrites it only when its
# inputs change. The rule is left out of that call, which has a rule of its own.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): eco-synth ;
endif

# the patch: the changed registers' inputs rebuilt from the new netlist
$(ECO_WORK)/patch.tcl: $(ECO_SYNTH_NETLIST) $(ROUTE_WORK)/final.v $(ROUTE_WORK)/final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(ROUTE_WORK)/final.v --new $(ECO_SYNTH_NETLIST) \
	  --liberty '$(ECO_LIBERTY)' --def $(ROUTE_WORK)/final.def \
	  --expect 'u_prefetch\.scan_count\[\d\]\$$_DFFE_PP_' --inserted 'scan_out\[\d\]' \
	  --output $@.new > $(ECO_WORK)/patch.log 2>&1 || { cat $(ECO_WORK)/patch.log; exit 1; }
	mv $@.new $@
	grep -v '^  ' $(ECO_WORK)/patch.log

eco-patch: $(ECO_WORK)/patch.tcl

# The ECO is redone when the patch, its script or the start database changes.
$(ECO_WORK)/layout.sha256: $(ECO_WORK)/patch.tcl $(ROUTE_RESULTS)/6_final.odb FORCE
	mkdir -p $(ECO_WORK)
	sha256sum eco/eco.tcl flow/route_global.tcl $(ECO_WORK)/patch.tcl $(ROUTE_RESULTS)/6_final.odb > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO's own work folder holds its database in place of the flow's stages,
# so that the targets of route.mk serve it too (see eco_route_make below).
ECO_ROUTE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) \
  DESIGN_DIR=$(CURDIR)/flow \
  WORK_HOME=$(CURDIR)/$(ECO_ROUTE) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES)

$(ECO_ROUTE_RESULTS)/6_1_fill.odb: $(ECO_WORK)/layout.sha256
	rm -rf $(ECO_ROUTE)/results $(ECO_ROUTE)/logs $(ECO_ROUTE)/reports $(ECO_ROUTE)/objects
	mkdir -p $(ECO_ROUTE_RESULTS) $(ECO_ROUTE_LOGS) $(ECO_ROUTE_REPORTS)
	/usr/bin/time -f "eco %e s" -o $(ECO_ROUTE)/eco.time \
	  $(ECO_ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=9_eco \
	    ECO_PATCH=$(CURDIR)/$(ECO_WORK)/patch.tcl ECO_START_DIR=$(CURDIR)/$(ROUTE_RESULTS) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	cat $(ECO_ROUTE)/eco.time

eco-layout: $(ECO_ROUTE_RESULTS)/6_1_fill.odb

# The same ECO in a folder of its own with a setup margin that its paths miss
# must stop before it writes a database.
.PHONY: eco-layout-selftest
eco-layout-selftest: $(ECO_WORK)/patch.tcl $(ROUTE_RESULTS)/6_final.odb
	rm -rf $(ECO_WORK)/route_selftest
	mkdir -p $(ECO_WORK)/route_selftest
	if $(MAKE) --no-print-directory ECO_ROUTE=$(ECO_WORK)/route_selftest ECO_SETUP_MARGIN=80 \
	  $(ECO_WORK)/route_selftest/results/asap7/melanite_btb/base/6_1_fill.odb > $(ECO_WORK)/route_selftest.log 2>&1; then \
	  echo "the ECO passed a setup margin of 80 ps"; exit 1; fi
	grep -F "setup through the touched nets is" $(ECO_WORK)/route_selftest.log
	test ! -f $(ECO_WORK)/route_selftest/results/asap7/melanite_btb/base/6_1_fill.odb
	@echo "the ECO stops under the margin, as it must"

# final report, GDS, DEF and netlist of the ECO
# The flow's final SDC is the routed stage's, which the ECO wrote again.
$(ECO_ROUTE_RESULTS)/6_final.odb: $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(ECO_ROUTE_MAKE) do-6_report
	cp $(ECO_ROUTE_RESULTS)/6_1_fill.sdc $(ECO_ROUTE_RESULTS)/6_final.sdc

$(ECO_ROUTE)/final.gds: $(ECO_ROUTE_RESULTS)/6_final.odb
	$(ECO_ROUTE_MAKE) do-gds
	cp $(ECO_ROUTE_RESULTS)/6_final.gds $@

$(ECO_ROUTE)/final.def $(ECO_ROUTE)/final.v &: $(ECO_ROUTE_RESULTS)/6_final.odb
	$(ECO_ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl RUN_LOG_NAME_STEM=9_eco_def \
	  FINAL_DEF=$(CURDIR)/$(ECO_ROUTE)/final.def FINAL_VERILOG=$(CURDIR)/$(ECO_ROUTE)/final.v

eco-gds: $(ECO_ROUTE)/final.gds $(ECO_ROUTE)/final.def $(ECO_ROUTE)/final.v

# the ECO's routed netlist against the patched RTL
eco-equivalence: $(ECO_ROUTE)/final.v $(ECO_SYNTH_NETLIST)
	$(call prove,$(ECO_WORK)/eqcheck/routed,$(ECO_ROUTE)/final.v,$(ECO_RTL),$(ECO_SYNTH_DIR))
	$(call run_eqcheck,$(ECO_WORK)/eqcheck/routed)

# eco_route_make(targets): targets of route.mk on the ECO's database, which make
# must take as made, with the proofs against the patched RTL
eco_route_make = $(MAKE) --no-print-directory ROUTE_WORK=$(ECO_ROUTE) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" EQCHECK_DIR=$(ECO_WORK)/eqcheck \
  -o $(ECO_ROUTE_RESULTS)/6_final.odb -o $(ECO_ROUTE)/final.gds -o $(ECO_ROUTE)/final.def \
  -o $(ECO_ROUTE)/final.v $(1)

.PHONY: eco-views eco-views-check eco-clock-report

eco-views: eco-gds
	$(call eco_route_make,views views-figures)

eco-views-check: eco-gds $(ECO_SYNTH_NETLIST)
	$(call eco_route_make,views-check views-check-selftest)

eco-clock-report: eco-gds
	$(call eco_route_make,CLOCK_STAGE=6_final clock-report)

# the routed ECO and a close view of its cells, from openroad's offscreen renderer
.PHONY: eco-route-picture
eco-route-picture: $(ECO_ROUTE)/final.def $(ECO_WORK)/patch.tcl eco/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=9_picture_routed PICTURE_KIND=routed \
	  PICTURE_DEF=$(CURDIR)/$(ECO_ROUTE)/final.def PICTURE=$(CURDIR)/$(ECO_ROUTE)/routed.png
	QT_QPA_PLATFORM=offscreen $(ECO_ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/eco/eco_picture.tcl RUN_LOG_NAME_STEM=9_picture_eco \
	  ECO_PATCH=$(CURDIR)/$(ECO_WORK)/patch.tcl \
	  PICTURE_DEF=$(CURDIR)/$(ECO_ROUTE)/final.def PICTURE=$(CURDIR)/$(ECO_ROUTE)/eco_cells.png
	for picture in routed eco_cells; do \
	  convert $(ECO_ROUTE)/$$picture.png -colors 64 $(ECO_ROUTE)/$$picture.png || exit 1; done
	ls -l $(ECO_ROUTE)/routed.png $(ECO_ROUTE)/eco_cells.png

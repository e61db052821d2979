# Clock tree, routing, GDS, views and ECO with laypnr under ORFS, from the placed database
# of layout.mk. Pictures come from openroad's offscreen renderer, since laypnr draws none.

ROUTE_WORK ?= build/route
ROUTE_CONFIG ?= flow/config.mk
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/melanite_btb/base
ROUTE_LOGS := $(ROUTE_WORK)/logs/asap7/melanite_btb/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/melanite_btb/base
OPENROAD := $(shell command -v openroad)

# The tree builder spends skew on timing unless it is bounded, and sign-off holds the port
# registers near their mean arrival. The slew aim keeps clock pins under 60 ps at the typical corner.
ROUTE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) \
  DESIGN_DIR=$(CURDIR)/flow \
  WORK_HOME=$(CURDIR)/$(ROUTE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ROUTE_RESULTS)/1_2_yosys.v \
  SDC_FILE=$(CURDIR)/$(ROUTE_RESULTS)/1_2_yosys.sdc \
  NUM_CORES=$(LAYOUT_CORES) \
  CTS_LIMIT_ARGS="-max_skew 30 -max_slew 45"

CTS_SCRIPTS := flow/config_route.mk flow/cts.tcl flow/post_cts.tcl constraints/flow.sdc
GLOBAL_ROUTE_SCRIPTS := flow/route_global.tcl flow/route_global_report.tcl
DETAIL_ROUTE_SCRIPTS := flow/route_detail.tcl flow/fill.tcl
FINAL_SCRIPTS := flow/final.tcl flow/final_timing.tcl flow/final_def.tcl

.PHONY: cts global-route route final gds views eco route-picture clock-report clock-report-selftest \
  fill-check-selftest

# Placement is asked for on every call, so that a change of the RTL, the constraints or
# a placement script reaches the routed database. It does nothing when they are unchanged.
$(FLOW_RESULTS)/3_place.odb: FORCE
	$(MAKE) place

# The placed database is copied in only when it differs, and then every later stage goes.
$(ROUTE_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_LOGS) $(ROUTE_REPORTS)
	cmp -s $< $@ || { cp $< $@ && rm -f $(ROUTE_RESULTS)/4_* $(ROUTE_RESULTS)/5_* $(ROUTE_RESULTS)/6_* \
	  && for file in 3_place.sdc 1_2_yosys.v 1_2_yosys.sdc; do cp $(FLOW_RESULTS)/$$file $(ROUTE_RESULTS)/; done; }

# A new checkout gives every script a new date, so each stage follows the content of its
# scripts through a stamp that is rewritten only when a hash changes.
define route_scripts
$(ROUTE_WORK)/$(1).sha256: FORCE
	mkdir -p $(ROUTE_WORK)
	sha256sum $(2) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call route_scripts,cts,$(CTS_SCRIPTS)))
$(eval $(call route_scripts,global_route,$(GLOBAL_ROUTE_SCRIPTS)))
$(eval $(call route_scripts,detail_route,$(DETAIL_ROUTE_SCRIPTS)))
$(eval $(call route_scripts,final,$(FINAL_SCRIPTS)))

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb $(ROUTE_WORK)/cts.sha256
	/usr/bin/time -f "cts %e s" -o $(ROUTE_LOGS)/cts.time $(ROUTE_MAKE) do-cts
	@cat $(ROUTE_LOGS)/cts.time

$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_WORK)/global_route.sha256
	/usr/bin/time -f "global route %e s" -o $(ROUTE_LOGS)/grt.time $(ROUTE_MAKE) do-5_1_grt
	@cat $(ROUTE_LOGS)/grt.time

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_WORK)/detail_route.sha256
	/usr/bin/time -f "detailed route %e s" -o $(ROUTE_LOGS)/route.time \
	  $(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cat $(ROUTE_LOGS)/route.time

$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_RESULTS)/5_route.odb $(ROUTE_WORK)/final.sha256
	/usr/bin/time -f "final %e s" -o $(ROUTE_LOGS)/final.time $(ROUTE_MAKE) do-finish
	@cat $(ROUTE_LOGS)/final.time

cts: $(ROUTE_RESULTS)/4_cts.odb
global-route: $(ROUTE_RESULTS)/5_1_grt.odb
route: $(ROUTE_RESULTS)/5_route.odb
final: $(ROUTE_RESULTS)/6_final.odb

# sign-off reads a DEF, so the final database is written out again in the router
$(ROUTE_WORK)/final.def $(ROUTE_WORK)/final.v &: $(ROUTE_RESULTS)/6_final.odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl RUN_LOG_NAME_STEM=6_9_final_def \
	  FINAL_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def FINAL_VERILOG=$(CURDIR)/$(ROUTE_WORK)/final.v

$(ROUTE_WORK)/final.gds: $(ROUTE_RESULTS)/6_final.odb
	$(ROUTE_MAKE) do-gds
	cp $(ROUTE_RESULTS)/6_final.gds $@

gds: $(ROUTE_WORK)/final.gds $(ROUTE_WORK)/final.def $(ROUTE_WORK)/final.v

# clock insertion and skew at the macros and port registers, by default after the tree
CLOCK_STAGE ?= 4_cts
clock-report: $(ROUTE_RESULTS)/$(CLOCK_STAGE).odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE) \
	  CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CLOCK_REPORT_FILE=$(CURDIR)/$(ROUTE_REPORTS)/clock_$(CLOCK_STAGE).rpt
	cat $(ROUTE_REPORTS)/clock_$(CLOCK_STAGE).rpt

# The placed database has no tree, so the report must stop on it.
clock-report-selftest: $(ROUTE_RESULTS)/3_place.odb
	if $(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_bad \
	  CLOCK_REPORT_STAGE=3_place CLOCK_REPORT_FILE=$(CURDIR)/$(ROUTE_REPORTS)/clock_bad.rpt \
	  > $(ROUTE_WORK)/clock_report_bad.log 2>&1; then \
	  echo "clock_report passed a database without a clock tree"; exit 1; fi
	grep -F "clock_report: clock clk has no tree at its port" $(ROUTE_WORK)/clock_report_bad.log
	@echo "clock_report stops on the placed database, as it must"

# hand-off views
# Each corner's Liberty is written in a session that loads that corner alone, from the
# final SDC without its driving cells, which would otherwise enter every arc of the model.
VIEWS := $(ROUTE_WORK)/views
VIEW_CORNERS := slow fast

$(ROUTE_RESULTS)/6_final_views.sdc: $(ROUTE_RESULTS)/6_final.odb
	grep -v '^set_driving_cell' $(ROUTE_RESULTS)/6_final.sdc > $@

views: $(ROUTE_WORK)/final.gds $(ROUTE_RESULTS)/6_final_views.sdc flow/views.tcl flow/views_abstract.tcl
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS) || exit 1; \
	done
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract \
	  VIEWS_DIR=$(CURDIR)/$(VIEWS)
	cp $(ROUTE_WORK)/final.gds $(VIEWS)/melanite_btb.gds
	cp $(ROUTE_RESULTS)/6_final.sdc $(VIEWS)/melanite_btb.sdc
	ls -l $(VIEWS)

# laypnr draws no pictures, so the layouts go to openroad's offscreen renderer as DEF.
$(ROUTE_WORK)/grt.def: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_write_def.tcl RUN_LOG_NAME_STEM=5_9_grt_def \
	  STAGE_DB=5_1_grt.odb STAGE_DEF=$(CURDIR)/$@

route-picture: $(ROUTE_WORK)/final.def $(ROUTE_WORK)/grt.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_routed PICTURE_KIND=routed \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/routed.png
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_congestion PICTURE_KIND=congestion \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/grt.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/congestion.png
	for picture in routed congestion; do \
	  convert $(ROUTE_WORK)/$$picture.png -colors 64 $(ROUTE_WORK)/$$picture.png || exit 1; done
	ls -l $(ROUTE_WORK)/routed.png $(ROUTE_WORK)/congestion.png

# ECO round on the routed database; it writes a database only while violations remain,
# and the final report and GDS of variant eco are then made from it.
ECO_RESULTS := $(ROUTE_WORK)/results/asap7/melanite_btb/eco
eco: $(ROUTE_RESULTS)/6_final.odb flow/eco.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=8_eco \
	  ECO_RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR))) \
	  $(if $(ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)) $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  $(ROUTE_MAKE) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(ROUTE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/final_def.tcl RUN_LOG_NAME_STEM=8_eco_def \
	    FINAL_DEF=$(CURDIR)/$(ROUTE_WORK)/eco.def FINAL_VERILOG=$(CURDIR)/$(ROUTE_WORK)/eco.v && \
	  cp $(ECO_RESULTS)/6_final.gds $(ROUTE_WORK)/eco.gds; \
	fi

# The routed database before fill has empty sites, so the fill check must stop on it.
fill-check-selftest: $(ROUTE_RESULTS)/5_route.odb
	if $(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/fill_check.tcl RUN_LOG_NAME_STEM=5_9_fill_bad \
	  STAGE_DB=5_2_route.odb > $(ROUTE_WORK)/fill_bad.log 2>&1; then \
	  echo "the fill check passed a database without fill"; exit 1; fi
	grep -F "rows are not filled" $(ROUTE_WORK)/fill_bad.log
	@echo "the fill check stops on the unfilled database, as it must"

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
DETAIL_ROUTE_SCRIPTS := flow/route_detail.tcl flow/route_eco.tcl flow/fill.tcl
FINAL_SCRIPTS := flow/final.tcl flow/final_def.tcl

.PHONY: cts cts-timing final-timing global-route route final gds views views-check views-check-selftest views-figures eco route-picture clock-report clock-report-selftest \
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

# the same groups after the tree and its repair, in $(ROUTE_REPORTS)/4_cts_timing.rpt
cts-timing: $(ROUTE_RESULTS)/4_cts.odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=4_3_timing TIMING_STAGE=4_cts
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

gds: $(ROUTE_WORK)/final.gds $(ROUTE_WORK)/final.def $(ROUTE_WORK)/final.v $(ROUTE_REPORTS)/6_timing_modes.rpt

# The flow's final timing, at both grades in every mode and at both corners, each in a
# session of its own, on openroad's extraction of the final DEF and with the inputs of
# a gate taken one by one, as sign-off extracts and times.
FINAL_SPEF := $(ROUTE_RESULTS)/6_final_rcx.spef
FINAL_GRADES := 800 900

$(FINAL_SPEF): $(ROUTE_WORK)/final.def scripts/views_extract.tcl
	$(ROUTE_MAKE) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/views_extract.tcl RUN_LOG_NAME_STEM=6_10_extract \
	  CORNERS=slow VIEWS_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def VIEWS_SPEF=$(CURDIR)/$@

$(ROUTE_REPORTS)/6_timing_modes.rpt: $(FINAL_SPEF) flow/final_timing.tcl tools/views_timer.tcl \
  constraints/flow.sdc constraints/grades.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc
	rm -f $@ $@.new
	printf '%-6s %-6s %-6s %10s %10s\n' grade mode corner "setup ps" "hold ps" > $@.new
	for grade in $(FINAL_GRADES); do for mode in func mbist shift; do for corner in slow fast; do \
	  SPEED_GRADE=$$grade $(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl \
	    RUN_LOG_NAME_STEM=6_11_timing_$${grade}_$${mode}_$$corner PLATFORM_TCL=$(CURDIR)/tools/views_timer.tcl \
	    CORNERS=$$corner FINAL_TIMING_MODE=$$mode FINAL_TIMING_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    FINAL_TIMING_SPEF=$(CURDIR)/$(FINAL_SPEF) FINAL_TIMING_REPORT=$(CURDIR)/$@.new > /dev/null || exit 1; \
	done; done; done
	test $$(wc -l < $@.new) -eq $$((1 + 6 * $(words $(FINAL_GRADES))))
	mv $@.new $@
	cat $@

final-timing: $(ROUTE_REPORTS)/6_timing_modes.rpt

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
# The layout's views (GDS, LEF, netlist, SPEF) serve both speed grades. The Liberty of each
# corner and the SDC of each mode are written for each grade, from the constraints read at
# that grade on the final database behind the built tree, as the flow reads them. No period
# or port budget enters a model's arcs, so the two grades' models differ in their name alone.
# Each corner's Liberty is written in a session that loads that corner alone, since with
# several loaded the fast model takes the slow delays. It is written from the grade's flow
# SDC without its driving cells, which would otherwise enter every arc of the model. The SPEF
# is extracted by openroad from the final DEF with the platform's rules and via resistances,
# as sign-off extracts it, since laypnr's own extraction reads about 11% more wire
# capacitance. The kit has one set of extraction rules, so the SPEF of every corner holds
# the same parasitics. The views are timed with the inputs of a gate that carry one signal
# taken one by one, as sign-off takes them.
# The mode SDCs name their driving cell without its library, so that they read at any corner.
VIEWS := $(ROUTE_WORK)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func mbist shift
VIEW_GRADES := 800 900
VIEWS_MAKE = $(ROUTE_MAKE) run VIEWS_DIR=$(CURDIR)/$(VIEWS) PLATFORM_TCL=$(CURDIR)/tools/views_timer.tcl \
  SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# the flow's constraints of each grade, without driving cells, for the models
VIEWS_TIMING = $(ROUTE_RESULTS)/6_final_views_$(1).sdc

views: $(ROUTE_WORK)/final.gds $(ROUTE_WORK)/final.def $(ROUTE_RESULTS)/6_final.odb constraints/flow.sdc \
  constraints/grades.sdc flow/views.tcl flow/views_sdc.tcl flow/views_abstract.tcl scripts/views_extract.tcl \
  tools/views_timer.tcl
	rm -rf $(VIEWS) $(call VIEWS_TIMING,*)
	mkdir -p $(VIEWS)
	$(VIEWS_MAKE) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/views_extract.tcl RUN_LOG_NAME_STEM=7_views_extract \
	  CORNERS=ss VIEWS_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_ss.spef
	for corner in $(filter-out ss,$(VIEW_CORNERS)); do \
	  cp $(VIEWS)/melanite_btb_ss.spef $(VIEWS)/melanite_btb_$$corner.spef || exit 1; done
	for grade in $(VIEW_GRADES); do \
	  $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$${grade}_timing \
	    CORNERS="$(VIEW_CORNERS)" SPEED_GRADE=$$grade VIEW_SOURCE_SDC=$(CURDIR)/constraints/flow.sdc \
	    VIEW_SDC=$(CURDIR)/$(call VIEWS_TIMING,$$grade).new VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_ss.spef || exit 1; \
	  grep -v '^set_driving_cell' $(call VIEWS_TIMING,$$grade).new > $(call VIEWS_TIMING,$$grade) || exit 1; \
	  rm $(call VIEWS_TIMING,$$grade).new; \
	  for mode in $(VIEW_MODES); do \
	    $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$${grade}_$$mode \
	      CORNERS="$(VIEW_CORNERS)" SPEED_GRADE=$$grade VIEW_SOURCE_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      VIEW_SDC=$(CURDIR)/$(VIEWS)/melanite_btb_$${grade}_$$mode.sdc \
	      VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_ss.spef || exit 1; \
	    sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(VIEWS)/melanite_btb_$${grade}_$$mode.sdc || exit 1; \
	  done; \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${grade}_$$corner \
	      CORNERS=$$corner VIEW_CORNER=$$corner VIEW_GRADE=$$grade \
	      VIEWS_TIMING_SDC=$(CURDIR)/$(call VIEWS_TIMING,$$grade) \
	      VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_$$corner.spef || exit 1; \
	  done; \
	done
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract \
	  VIEWS_DIR=$(CURDIR)/$(VIEWS)
	cp $(ROUTE_WORK)/final.gds $(VIEWS)/melanite_btb.gds
	ls -l $(VIEWS)

# Views against the routed database: each grade's mode SDCs read at every corner with their
# slack recorded, the LEF's size, pins and layers against the DEF, the netlist's instances
# against the DEF and its equivalence with the RTL, and each grade's Liberty of each corner
# against the routed block's own timing at that grade with SPEF at the link ports. The model
# is timed by OpenSTA as one cell in a top that only wires it to its ports. Its setup and
# hold arcs carry the block's derates and its clock-to-output arcs do not, so that top
# derates the model's cell delays as it would every other cell's. Each SDC that names a
# grade is then held to that grade's period, crossing bound and port budgets in the
# constraints' table of grades, each model to its grade's name and period, and the two
# grades' models of a corner to each other.
VIEWS_CHECK := $(ROUTE_WORK)/views_check
VIEWS_TOLERANCE_PS ?= 3
# the name of a function that edits the views' proof job in its folder: none for F7; the
# ECO's views take the ECO's own proof settings
VIEWS_PROOF_EDIT ?=
VIEWS_GRADES_CHECK = python3 scripts/check_views.py grades --grades-sdc constraints/grades.sdc \
  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
  $(foreach grade,$(VIEW_GRADES),--grade $(grade) $(call VIEWS_TIMING,$(grade)))

views-check: views
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_views.py wrapper --netlist $(VIEWS)/melanite_btb.v --output $(VIEWS_CHECK)/wrapper.v
	for grade in $(VIEW_GRADES); do \
	  grep -v -E '^set_(input|output)_delay' $(call VIEWS_TIMING,$$grade) > $(VIEWS_CHECK)/routed_$$grade.sdc || exit 1; \
	  grep -E '^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) |^set_timing_derate -(early|late) [0-9.]+$$' \
	    $(call VIEWS_TIMING,$$grade) > $(VIEWS_CHECK)/model_$$grade.sdc || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/views_ports.tcl RUN_LOG_NAME_STEM=7_views_check_$${grade}_$$corner \
	      CORNERS=$$corner VIEWS_CHECK_SIDE=routed VIEWS_CHECK_SDC=$(CURDIR)/$(VIEWS_CHECK)/routed_$$grade.sdc \
	      VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_$$corner.spef \
	      VIEWS_CHECK_REPORT=$(CURDIR)/$(VIEWS_CHECK)/routed_$${grade}_$$corner.txt || exit 1; \
	    VIEWS_CHECK_SIDE=model VIEWS_MODEL=$(VIEWS)/melanite_btb_$${grade}_$$corner.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper.v \
	      VIEWS_CHECK_SDC=$(VIEWS_CHECK)/model_$$grade.sdc VIEWS_CHECK_REPORT=$(VIEWS_CHECK)/model_$${grade}_$$corner.txt \
	      sta -no_init -exit scripts/views_ports.tcl > $(VIEWS_CHECK)/model_$${grade}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_CHECK)/model_$${grade}_$$corner.log; exit 1; }; \
	  done; \
	  for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/views_modes.tcl RUN_LOG_NAME_STEM=7_views_check_$${grade}_$${mode}_$$corner \
	      CORNERS=$$corner VIEW_GRADE=$$grade VIEW_MODE=$$mode \
	      VIEWS_MODE_SDC=$(CURDIR)/$(VIEWS)/melanite_btb_$${grade}_$$mode.sdc \
	      VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_$$corner.spef \
	      VIEWS_MODES_REPORT=$(CURDIR)/$(VIEWS_CHECK)/modes.txt || exit 1; \
	  done; done; \
	done
	cat $(VIEWS_CHECK)/modes.txt
	$(call prove,$(EQCHECK_DIR)/views,$(VIEWS)/melanite_btb.v)
	$(if $(VIEWS_PROOF_EDIT),$(call $(VIEWS_PROOF_EDIT),$(EQCHECK_DIR)/views))
	-$(call run_eqcheck,$(EQCHECK_DIR)/views)
	status=0; \
	python3 scripts/check_views.py check --def $(ROUTE_WORK)/final.def --lef $(VIEWS)/melanite_btb.lef \
	  --netlist $(VIEWS)/melanite_btb.v --proof-netlist $(EQCHECK_DIR)/views/in/net.v \
	  --proof-report $(EQCHECK_DIR)/views/report.json --tolerance $(VIEWS_TOLERANCE_PS) \
	  $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),--timing $(grade)_$(corner) \
	    $(VIEWS_CHECK)/routed_$(grade)_$(corner).txt $(VIEWS_CHECK)/model_$(grade)_$(corner).txt)) \
	  > $(VIEWS_CHECK)/check.txt || status=1; \
	$(VIEWS_GRADES_CHECK) --views $(VIEWS) >> $(VIEWS_CHECK)/check.txt || status=1; \
	cat $(VIEWS_CHECK)/check.txt; exit $$status

# The bad case takes a LEF with another size and one pin on another layer, a netlist with one
# cell swapped, and the fast corner's model in place of the slow one; the check must fail on
# each fault listed in views_bad.expect. A mode SDC that names the slow library must not read
# at the fast corner. The grade check takes views in which the 800 MHz func SDC and slow
# model stand under the 900 MHz names, and must fail on each fault in views_grades_bad.expect.
VIEWS_BAD := $(VIEWS_CHECK)/bad_views

views-check-selftest: views-check
	sed 's/^set_driving_cell /&-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 /' $(VIEWS)/melanite_btb_900_func.sdc \
	  > $(VIEWS_CHECK)/bad_func.sdc
	if $(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/views_modes.tcl RUN_LOG_NAME_STEM=7_views_check_bad \
	  CORNERS=ff VIEW_GRADE=900 VIEW_MODE=func VIEWS_MODE_SDC=$(CURDIR)/$(VIEWS_CHECK)/bad_func.sdc \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_ff.spef VIEWS_MODES_REPORT=$(CURDIR)/$(VIEWS_CHECK)/bad_modes.txt \
	  > $(VIEWS_CHECK)/bad_modes.log 2>&1; then echo "a mode SDC naming the slow library read at FF"; exit 1; fi
	grep -F "no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120" $(VIEWS_CHECK)/bad_modes.log
	sed -f tests/cases/views_abstract_bad.sed $(VIEWS)/melanite_btb.lef > $(VIEWS_CHECK)/bad.lef
	sed -f tests/cases/views_netlist_bad.sed $(VIEWS)/melanite_btb.v > $(VIEWS_CHECK)/bad.v
	! cmp -s $(VIEWS)/melanite_btb.lef $(VIEWS_CHECK)/bad.lef
	! cmp -s $(VIEWS)/melanite_btb.v $(VIEWS_CHECK)/bad.v
	python3 scripts/check_views.py check --def $(ROUTE_WORK)/final.def --lef $(VIEWS_CHECK)/bad.lef \
	  --netlist $(VIEWS_CHECK)/bad.v --proof-netlist $(EQCHECK_DIR)/views/in/net.v \
	  --proof-report $(EQCHECK_DIR)/views/report.json --tolerance $(VIEWS_TOLERANCE_PS) \
	  --timing 900_ss $(VIEWS_CHECK)/routed_900_ss.txt $(VIEWS_CHECK)/model_900_ff.txt > $(VIEWS_CHECK)/bad.log; \
	  status=$$?; grep -v "^FAIL" $(VIEWS_CHECK)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "check_views passed the bad case (exit $$status)"; exit 1; fi
	missing=$$(while read -r fault; do grep -qF -- "$$fault" $(VIEWS_CHECK)/bad.log || echo "$$fault"; \
	    done < tests/cases/views_bad.expect); \
	  if [ -n "$$missing" ]; then echo "check_views missed: $$missing"; exit 1; fi
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for grade in $(VIEW_GRADES); do \
	  for view in $(addsuffix .sdc,$(VIEW_MODES)) $(addsuffix .lib,$(VIEW_CORNERS)); do \
	    ln -s $(CURDIR)/$(VIEWS)/melanite_btb_$${grade}_$$view $(VIEWS_BAD)/ || exit 1; done; done
	cp --remove-destination $(VIEWS)/melanite_btb_800_func.sdc $(VIEWS_BAD)/melanite_btb_900_func.sdc
	cp --remove-destination $(VIEWS)/melanite_btb_800_ss.lib $(VIEWS_BAD)/melanite_btb_900_ss.lib
	$(VIEWS_GRADES_CHECK) --views $(VIEWS_BAD) > $(VIEWS_CHECK)/bad_grades.log; \
	  status=$$?; grep -v "^FAIL" $(VIEWS_CHECK)/bad_grades.log; \
	  if [ $$status -ne 1 ]; then echo "the grade check passed the bad case (exit $$status)"; exit 1; fi
	missing=$$(while read -r fault; do grep -qF -- "$$fault" $(VIEWS_CHECK)/bad_grades.log || echo "$$fault"; \
	    done < tests/cases/views_grades_bad.expect); \
	  if [ -n "$$missing" ]; then echo "the grade check missed: $$missing"; exit 1; fi
	@echo "check_views fails on the bad cases, as it must"

# pins by interface, supply straps, and clock latency at every corner with the view's SPEF
views-figures: views
	python3 scripts/check_views.py figures --lef $(VIEWS)/melanite_btb.lef > $(ROUTE_WORK)/views_figures.txt
	$(VIEWS_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/views_clock.tcl RUN_LOG_NAME_STEM=7_views_clock \
	  CORNERS="$(VIEW_CORNERS)" VIEWS_SPEF=$(CURDIR)/$(VIEWS)/melanite_btb_ss.spef \
	  CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_FILE=$(CURDIR)/$(ROUTE_WORK)/views_clock.rpt
	cat $(ROUTE_WORK)/views_figures.txt $(ROUTE_WORK)/views_clock.rpt

# laypnr draws no pictures, so the layouts go to openroad's offscreen renderer as DEF.
$(ROUTE_WORK)/grt.def: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_write_def.tcl RUN_LOG_NAME_STEM=5_9_grt_def \
	  STAGE_DB=5_1_grt.odb STAGE_DEF=$(CURDIR)/$@

route-picture: $(ROUTE_WORK)/final.def $(ROUTE_WORK)/grt.def flow/route_picture.tcl flow/spares.tsv
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_routed PICTURE_KIND=routed \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/routed.png
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_congestion PICTURE_KIND=congestion \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/grt.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/congestion.png
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_overview PICTURE_KIND=overview \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/overview.png
	QT_QPA_PLATFORM=offscreen $(ROUTE_MAKE) run OPENROAD_EXE="$(OPENROAD) -gui" \
	  RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=6_9_picture_spares PICTURE_KIND=spares \
	  PICTURE_DEF=$(CURDIR)/$(ROUTE_WORK)/final.def PICTURE=$(CURDIR)/$(ROUTE_WORK)/spares.png
	for picture in routed congestion overview spares; do \
	  convert $(ROUTE_WORK)/$$picture.png -colors 64 $(ROUTE_WORK)/$$picture.png || exit 1; done
	ls -l $(ROUTE_WORK)/routed.png $(ROUTE_WORK)/congestion.png $(ROUTE_WORK)/overview.png $(ROUTE_WORK)/spares.png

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

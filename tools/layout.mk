# Layout with laypnr under ORFS, from gatesyn's netlist

# The layout always takes the block's own netlist, whatever synthesis folder a
# caller names, so that no other netlist can reach its stages.
LAYOUT_NETLIST := build/synth/melanite_btb.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_WORK := build/flow
LAYOUT_CORES ?= 4

LAYPNR := $(shell command -v laypnr)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/melanite_btb/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/melanite_btb/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/melanite_btb/base

# The netlist and SDC are copied in here and marked as made, so that ORFS neither
# reruns its own synthesis nor starts over at every call.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
  SDC_FILE=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc \
  NUM_CORES=$(LAYOUT_CORES) \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place placed place-timing layout-picture check-floorplan check-floorplan-selftest \
  check-constraints check-constraints-selftest clean-layout

# A copy is made only when the content differs, and then the first database goes,
# so that ORFS restarts exactly when the netlist or the constraints change.
$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) FORCE
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cmp -s $(LAYOUT_NETLIST) $@ || (cp $(LAYOUT_NETLIST) $@ && rm -f $(FLOW_RESULTS)/1_synth.odb)

# The flow's copy carries the grade and its budgets inline, since it is read
# from the results folder.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) constraints/grades.sdc FORCE
	mkdir -p $(FLOW_RESULTS)
	{ echo "set ::env(SPEED_GRADE) $(SPEED_GRADE)"; \
	  sed -e '/^source .*grades.sdc\]$$/{r constraints/grades.sdc' -e 'd}' $(FLOW_SDC); } > $@.new
	grep -q "^set speed_grades" $@.new
	cmp -s $@.new $@ && rm $@.new || (mv $@.new $@ && rm -f $(FLOW_RESULTS)/1_synth.odb)

FORCE:

# ORFS follows only some of its hooks, so a change to any script of a step drops that
# step's database and the flow runs again from there.
define stage_scripts
$(FLOW_WORK)/$(1).sha256: FORCE
	mkdir -p $(FLOW_WORK)
	sha256sum $(2) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; rm -f $(FLOW_RESULTS)/$(3).odb; fi
endef
$(eval $(call stage_scripts,floorplan,flow/config.mk flow/checks.tcl flow/floorplan.tcl flow/scan_swap.tcl,2_1_floorplan))
$(eval $(call stage_scripts,macros,flow/macro_place.tcl flow/pins.tcl,2_2_floorplan_macro))
$(eval $(call stage_scripts,taps,flow/tapcell.tcl,2_3_floorplan_tapcell))
$(eval $(call stage_scripts,grid,flow/pdn.tcl flow/grid_check.tcl,2_4_floorplan_pdn))
$(eval $(call stage_scripts,place,flow/spares.tcl flow/spares.tsv flow/scan_stitch.tcl flow/place_check.tcl,3_1_place_gp_skip_io))
STAGE_HASHES := $(addprefix $(FLOW_WORK)/,$(addsuffix .sha256,floorplan macros taps grid))

# Unmatched SDC patterns and unconstrained endpoints stop the flow before the floorplan.
check-constraints: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=1_0_constraints \
	  CHECK_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v CHECK_SDC=$(abspath $(FLOW_SDC))

# The flow SDC with one query that matches nothing must stop the flow.
check-constraints-selftest: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	cat $(FLOW_RESULTS)/1_2_yosys.sdc tests/cases/constraints_unmatched.sdc > $(FLOW_WORK)/constraints_bad.sdc
	if $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=1_0_constraints_bad \
	  CHECK_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v CHECK_SDC=$(CURDIR)/$(FLOW_WORK)/constraints_bad.sdc \
	  > $(FLOW_WORK)/constraints_bad.log 2>&1; then \
	  echo "check_constraints passed an SDC with an unmatched query"; exit 1; fi
	grep -F "unmatched: get_ports redir_valid_typo" $(FLOW_WORK)/constraints_bad.log
	@echo "check_constraints stops on the unmatched query, as it must"

floorplan: check-constraints $(STAGE_HASHES)
	/usr/bin/time -f "floorplan %e s" -o $(FLOW_LOGS)/floorplan.time $(ORFS_MAKE) floorplan
	@cat $(FLOW_LOGS)/floorplan.time

place: floorplan $(FLOW_WORK)/place.sha256
	/usr/bin/time -f "place %e s" -o $(FLOW_LOGS)/place.time $(ORFS_MAKE) place
	@cat $(FLOW_LOGS)/place.time

$(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.v &: place
	test $(FLOW_WORK)/placed.def -nt $(FLOW_RESULTS)/3_place.odb || \
	  $(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_placed.tcl RUN_LOG_NAME_STEM=3_9_write_placed \
	  PLACED_DEF=$(CURDIR)/$(FLOW_WORK)/placed.def PLACED_VERILOG=$(CURDIR)/$(FLOW_WORK)/placed.v

placed: $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.v

# worst paths and the path groups of the speed record at the slow corner, in
# $(FLOW_REPORTS)/3_place_timing.rpt
place-timing: place
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_11_timing TIMING_STAGE=3_place

# laypnr draws no pictures, so the placed DEF goes to openroad's offscreen renderer.
layout-picture: $(FLOW_WORK)/placed.def
	$(ORFS_MAKE) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_10_picture \
	  PLACED_DEF=$(CURDIR)/$(FLOW_WORK)/placed.def PICTURE=$(CURDIR)/$(FLOW_WORK)/placed.png

SPARE_LIST := flow/spares.tsv

check-floorplan: $(FLOW_WORK)/placed.def
	python3 scripts/check_floorplan.py --def $(FLOW_WORK)/placed.def --netlist $(LAYOUT_NETLIST) \
	  --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --spares $(SPARE_LIST)

# Each bad case, named by its tests/cases/floorplan_bad*.expect file, is the placed DEF with the
# edits of the case's .sed file and the spare list with those of its .tsv.sed file, where these
# exist; the check must fail on it, and on each fault listed in the .expect file.
FLOORPLAN_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan_bad*.expect)))

check-floorplan-selftest: $(FLOW_WORK)/placed.def
	test -n "$(FLOORPLAN_BAD_CASES)"
	for case in $(FLOORPLAN_BAD_CASES); do \
	  if [ -f tests/cases/$$case.sed ]; then sed -f tests/cases/$$case.sed $(FLOW_WORK)/placed.def; \
	  else cat $(FLOW_WORK)/placed.def; fi > $(FLOW_WORK)/$$case.def || exit 1; \
	  if [ -f tests/cases/$$case.tsv.sed ]; then sed -f tests/cases/$$case.tsv.sed $(SPARE_LIST); \
	  else cat $(SPARE_LIST); fi > $(FLOW_WORK)/$$case.tsv || exit 1; \
	  if cmp -s $(FLOW_WORK)/placed.def $(FLOW_WORK)/$$case.def && cmp -s $(SPARE_LIST) $(FLOW_WORK)/$$case.tsv; then \
	    echo "$$case changes nothing"; exit 1; fi; \
	  python3 scripts/check_floorplan.py --def $(FLOW_WORK)/$$case.def --netlist $(LAYOUT_NETLIST) \
	    --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 --spares $(FLOW_WORK)/$$case.tsv \
	    > $(FLOW_WORK)/$$case.log; \
	  status=$$?; cat $(FLOW_WORK)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan passed $$case (exit $$status)"; exit 1; fi; \
	  missing=$$(while read -r fault; do grep -qF -- "$$fault" $(FLOW_WORK)/$$case.log || echo "$$fault"; \
	    done < tests/cases/$$case.expect); \
	  if [ -n "$$missing" ]; then echo "check_floorplan missed in $$case: $$missing"; exit 1; fi; \
	  echo "check_floorplan fails on $$case, as it must"; \
	done

clean-layout:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	  $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed.v $(FLOW_WORK)/placed.png

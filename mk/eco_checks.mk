# Checks of the way disable ECO's routed layout against F7, each on files that
# are already built: a missing GDS, DEF or netlist fails the check.
ECO_ROUTE ?= build/eco/route
ECO_DEF ?= $(ECO_ROUTE)/final.def
ECO_NETLIST ?= $(ECO_ROUTE)/final.v
ECO_SPARES_USED ?= eco/spares_used.tsv
F7_ROUTE := build/route
MASK_CHANGE_LIST ?= build/eco/mask_changes.txt
MASK_CHANGE_LIST_E2 ?= build/eco/mask_changes_e2.txt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_CHANGES = $(KLAYOUT_PYTHON) scripts/mask_changes.py --platform $(FLOW_HOME)/platforms/asap7
MASK_SELFTEST := build/eco/mask_selftest
FLOORPLAN_ECO_SELFTEST := build/eco/floorplan_selftest
FLOORPLAN_ECO_CHECK = python3 scripts/check_floorplan.py --netlist $(ECO_NETLIST) \
  --synthesis-netlist $(LAYOUT_NETLIST) --config flow/config.mk --platform $(FLOW_HOME)/platforms/asap7 \
  --spares $(SPARE_LIST) --spares-used $(ECO_SPARES_USED)

.PHONY: mask-changes mask-changes-selftest check-floorplan-eco check-floorplan-eco-selftest

# GDS layers that differ between F7 and the ECO, and between release 1.4's E2
# and the ECO, for the hand-off
mask-changes: eco-gds $(ECO_E2_ROUTE)/final.gds
	mkdir -p $(dir $(MASK_CHANGE_LIST))
	$(MASK_CHANGES) --metal-only --out $(MASK_CHANGE_LIST) $(F7_ROUTE)/final.gds $(ECO_ROUTE)/final.gds
	$(MASK_CHANGES) --metal-only --out $(MASK_CHANGE_LIST_E2) $(ECO_E2_ROUTE)/final.gds $(ECO_ROUTE)/final.gds

# F7 with one spare cell moved by a site must fail on its base layers, F7 with one
# M3 wire removed must pass with M3 alone listed, and a GDS cut short must not read.
mask-changes-selftest: eco-gds
	mkdir -p $(MASK_SELFTEST)
	$(KLAYOUT_PYTHON) tests/cases/mask_changes_copy.py $(F7_ROUTE)/final.gds $(MASK_SELFTEST)/moved.gds \
	  --move spare_core_nand2_0 --def $(F7_ROUTE)/final.def --dx 0.054
	$(KLAYOUT_PYTHON) tests/cases/mask_changes_copy.py $(F7_ROUTE)/final.gds $(MASK_SELFTEST)/wire.gds --remove-wire 30/0
	head -c 100000 $(F7_ROUTE)/final.gds > $(MASK_SELFTEST)/cut.gds
	/usr/bin/time -f "moved spare %e s" $(MASK_CHANGES) --metal-only --out $(MASK_SELFTEST)/moved.txt \
	  $(F7_ROUTE)/final.gds $(MASK_SELFTEST)/moved.gds > $(MASK_SELFTEST)/moved.log 2>&1; \
	  status=$$?; cat $(MASK_SELFTEST)/moved.log; \
	  if [ $$status -ne 1 ]; then echo "mask_changes gave $$status on a moved spare, not 1"; exit 1; fi
	grep -E "^mask_changes: base layers differ: .*7/0 Gate drawing.*100/0 BOUNDARY drawing" $(MASK_SELFTEST)/moved.log
	grep -E "^Layers compared: [0-9]+\. Layers that differ: [0-9]+ \(metal [0-9]+, base [1-9][0-9]*\)\.$$" \
	  $(MASK_SELFTEST)/moved.txt
	/usr/bin/time -f "removed wire %e s" $(MASK_CHANGES) --metal-only --out $(MASK_SELFTEST)/wire.txt \
	  $(F7_ROUTE)/final.gds $(MASK_SELFTEST)/wire.gds > $(MASK_SELFTEST)/wire.log 2>&1; \
	  status=$$?; cat $(MASK_SELFTEST)/wire.log; \
	  if [ $$status -ne 0 ]; then echo "mask_changes gave $$status on a removed M3 wire, not 0"; exit 1; fi
	grep -E "^30/0 +M3 drawing +metal +[0-9.]*[1-9]" $(MASK_SELFTEST)/wire.txt
	grep -E "^Layers compared: [0-9]+\. Layers that differ: 1 \(metal 1, base 0\)\.$$" $(MASK_SELFTEST)/wire.txt
	$(MASK_CHANGES) $(F7_ROUTE)/final.gds $(MASK_SELFTEST)/cut.gds > $(MASK_SELFTEST)/cut.log 2>&1; \
	  status=$$?; cat $(MASK_SELFTEST)/cut.log; \
	  if [ $$status -ne 2 ]; then echo "mask_changes gave $$status on a GDS cut short, not 2"; exit 1; fi
	@echo "mask_changes fails the moved spare on its base layers, passes the metal change and stops on a cut GDS, as it must"

# The starting utilization is counted on F7's synthesis netlist, which the ECO keeps,
# because the routed netlist also holds the flow's buffers and clock tree.
check-floorplan-eco: eco-gds
	$(FLOORPLAN_ECO_CHECK) --def $(ECO_DEF)

# Each bad case, named by its tests/cases/floorplan_eco_bad*.expect file, is the ECO's DEF
# with the edits of the case's .sed file. Both files name spares by placeholder, filled in
# from the lists: @USED@ is the first used spare that is not a tie cell, @PIN@ its first
# input, @TIE@ its group's tie cell and @UNUSED@ the first unused spare that is not a tie cell.
FLOORPLAN_ECO_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan_eco_bad*.expect)))

check-floorplan-eco-selftest: eco-gds
	test -n "$(FLOORPLAN_ECO_BAD_CASES)"
	mkdir -p $(FLOORPLAN_ECO_SELFTEST)
	used=$$(awk -F'\t' '!/^#/ && $$1 != "name" && $$2 !~ /^TIE/ { print $$1; exit }' $(ECO_SPARES_USED)); \
	cell=$$(awk -F'\t' -v name="$$used" '$$1 == name { print $$2 }' $(SPARE_LIST)); \
	tie=$$(awk -F'\t' -v name="$$used" 'NR == FNR { if ($$1 == name) { region = $$3; group = $$4 }; next } \
	  $$3 == region && $$4 == group && $$2 ~ /^TIE/ { print $$1 }' $(SPARE_LIST) $(SPARE_LIST)); \
	unused=$$(awk -F'\t' 'NR == FNR { if (!/^#/ && $$1 != "name") listed[$$1] = 1; next } \
	  FNR > 1 && !($$1 in listed) && $$2 !~ /^TIE/ { print $$1; exit }' $(ECO_SPARES_USED) $(SPARE_LIST)); \
	case "$$cell" in SDF*) pin=D ;; AOI21*|OAI21*) pin=A1 ;; *) pin=A ;; esac; \
	if [ -z "$$used" ] || [ -z "$$cell" ] || [ -z "$$tie" ] || [ -z "$$unused" ]; then \
	  echo "no used spare with a listed cell and tie cell, or no unused spare, in $(ECO_SPARES_USED)"; exit 1; fi; \
	fill="s/@USED@/$$used/g; s/@PIN@/$$pin/g; s/@TIE@/$$tie/g; s/@UNUSED@/$$unused/g"; \
	for case in $(FLOORPLAN_ECO_BAD_CASES); do \
	  sed -e "$$fill" tests/cases/$$case.sed > $(FLOORPLAN_ECO_SELFTEST)/$$case.sed || exit 1; \
	  sed -e "$$fill" tests/cases/$$case.expect > $(FLOORPLAN_ECO_SELFTEST)/$$case.expect || exit 1; \
	  sed -f $(FLOORPLAN_ECO_SELFTEST)/$$case.sed $(ECO_DEF) > $(FLOORPLAN_ECO_SELFTEST)/$$case.def || exit 1; \
	  if cmp -s $(ECO_DEF) $(FLOORPLAN_ECO_SELFTEST)/$$case.def; then echo "$$case changes nothing"; exit 1; fi; \
	  $(FLOORPLAN_ECO_CHECK) --def $(FLOORPLAN_ECO_SELFTEST)/$$case.def > $(FLOORPLAN_ECO_SELFTEST)/$$case.log; \
	  status=$$?; cat $(FLOORPLAN_ECO_SELFTEST)/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan passed $$case (exit $$status)"; exit 1; fi; \
	  missing=$$(while read -r fault; do grep -qF -- "$$fault" $(FLOORPLAN_ECO_SELFTEST)/$$case.log || echo "$$fault"; \
	    done < $(FLOORPLAN_ECO_SELFTEST)/$$case.expect); \
	  if [ -n "$$missing" ]; then echo "check_floorplan missed in $$case: $$missing"; exit 1; fi; \
	  echo "check_floorplan fails on $$case, as it must"; \
	done

# Setup at 900 MHz, where release 1.4's target is missed: E4 keeps at least E2's
# slack at the slow corner in func and mbist, both read by the same timer on the
# extraction of the final timing (make eco-setup-timing).
ECO_SETUP_MARGIN = python3 scripts/setup_margin.py --grade 900 --modes func mbist --names E2 E4
ECO_SETUP_SELFTEST := build/eco/setup_selftest

.PHONY: eco-setup-margin eco-setup-margin-selftest

eco-setup-margin: eco-setup-timing
	$(ECO_SETUP_MARGIN) --base $(ECO_E2_SETUP) --layout $(ECO_SETUP)

# E4's table with its func row 0.001 ps under E2's slack must fail, and one with a
# line cut short must not read.
eco-setup-margin-selftest: eco-setup-timing
	mkdir -p $(ECO_SETUP_SELFTEST)
	base=$$(awk '$$1 == 900 && $$2 == "func" && $$3 == "slow" { print $$4 }' $(ECO_E2_SETUP)); \
	  test -n "$$base" || { echo "no 900 MHz func row in $(ECO_E2_SETUP)"; exit 1; }; \
	  awk -v base=$$base '$$1 == 900 && $$2 == "func" && $$3 == "slow" { $$4 = sprintf("%.3f", base - 0.001) } \
	    { print }' $(ECO_SETUP) > $(ECO_SETUP_SELFTEST)/lower.rpt
	awk 'NR == 2 { $$7 = "" } { print }' $(ECO_SETUP) > $(ECO_SETUP_SELFTEST)/cut.rpt
	$(ECO_SETUP_MARGIN) --base $(ECO_E2_SETUP) --layout $(ECO_SETUP_SELFTEST)/lower.rpt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "setup_margin gave $$status on a slack under E2's, not 1"; exit 1; fi
	$(ECO_SETUP_MARGIN) --base $(ECO_E2_SETUP) --layout $(ECO_SETUP_SELFTEST)/cut.rpt; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "setup_margin gave $$status on a line cut short, not 2"; exit 1; fi
	@echo "setup_margin fails a slack under E2's and stops on a table that does not read, as it must"

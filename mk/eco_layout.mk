# Lists and checks of the way disable ECO's routed layout that need no tool of
# their own: the spares used, the scan shift of every chain at its new length,
# the placed cells and power on the ECO's netlist.

.PHONY: eco-spares-list eco-scan-shift eco-cell-figures eco-power-ratios-grades eco-layout-checks

# The spares used are the plans' and the stages' hold delays: E2's, and the
# core reset ECO's on E2. The committed list in eco/ must be the one that the
# stages give.
$(ECO_E2_ROUTE)/spares_used.tsv: $(ECO_WORK)/spares_used.tsv $(ECO_E2_RESULTS)/6_1_fill.odb
	{ echo "# written by make from the lists of scripts/eco_plan.py and eco/apply_plan.tcl"; \
	  cat $(ECO_WORK)/spares_used.tsv; tail -n +2 $(ECO_E2_ROUTE)/spares_delay.tsv; } > $@.new
	test $$(grep -v '^#' $@.new | cut -f1 | sort | uniq -d | wc -l) -eq 0
	mv $@.new $@

$(ECO_ROUTE)/spares_used.tsv: $(ECO_E2_ROUTE)/spares_used.tsv $(ECO_RESET_WORK)/spares_used.tsv $(ECO_ROUTE_RESULTS)/6_1_fill.odb
	{ echo "# written by make from the lists of scripts/eco_plan.py, scripts/eco_plan_reset.py and eco/apply_plan.tcl"; \
	  grep -v '^#' $(ECO_E2_ROUTE)/spares_used.tsv; cat $(ECO_RESET_WORK)/spares_used.tsv; \
	  tail -n +2 $(ECO_ROUTE)/spares_delay.tsv; } > $@.new
	test $$(grep -v '^#' $@.new | cut -f1 | sort | uniq -d | wc -l) -eq 0
	mv $@.new $@

eco-spares-list: $(ECO_ROUTE)/spares_used.tsv
	cmp $< eco/spares_used.tsv || { echo "eco/spares_used.tsv is not the list that the ECO stage gives"; exit 1; }
	@echo "$$(($$(grep -vc '^#' $<) - 1)) spares used, as eco/spares_used.tsv lists them"

# the frozen spare list less the spares used, which are functional flops now
$(ECO_WORK)/spares_unused.tsv: flow/spares.tsv eco/spares_used.tsv
	awk -F'\t' 'NR == FNR { if (!/^#/ && $$1 != "name") used[$$1] = 1; next } !($$1 in used)' eco/spares_used.tsv flow/spares.tsv > $@

eco-scan-shift: eco-gds $(ECO_WORK)/spares_unused.tsv
	$(MAKE) --no-print-directory SCAN_NETLIST=$(ECO_ROUTE)/final.v SCAN_WORK=$(ECO_WORK)/scan \
	  SCAN_CHAINS_REPORT=$(ECO_WORK)/scan_chains.rpt SCAN_SPARES=$(ECO_WORK)/spares_unused.tsv \
	  scan-shift scan-shift-selftest

# placed cells, threshold-voltage mix and spares of the ECO's layout
eco-cell-figures: eco-gds
	$(MAKE) --no-print-directory CELL_FIGURES_DEF=$(ECO_ROUTE)/final.def cell-figures cell-figures-selftest

# power at both grades on the ECO's routed netlist, with the mask at 0, against the
# ECO's budget
eco-power-ratios-grades: eco-views
	$(MAKE) --no-print-directory POWER_NETLIST=$(ECO_ROUTE)/final.v POWER_SPEF=$(ECO_ROUTE)/views/melanite_btb_tt.spef \
	  POWER_BUDGET=signoff/power_budget_eco.txt \
	  POWER_WORK=$(ECO_WORK)/power power-ratios-grades

# every project check of the ECO's layout and patched sources
eco-layout-checks: eco-setup-margin eco-setup-margin-selftest eco-spares-list eco-base-selftest eco-reset-base-selftest check-floorplan-eco check-floorplan-eco-selftest mask-changes \
  mask-changes-selftest eco-equivalence eco-equivalence-selftest eco-clock-leaves eco-clock-report eco-cell-figures eco-scan-shift \
  eco-power-ratios-grades eco-views-check eco-points-final eco-xcheck eco-bench-clock-gating eco-bench-gate-mutants \
  eco-bench-release13 eco-bench-release14 eco-bench eco-bench-netlist

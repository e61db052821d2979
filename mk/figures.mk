CELL_FIGURES_DEF ?= build/route/final.def
CELL_FIGURES_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: cell-figures cell-figures-selftest cells-by-unit cells-by-unit-selftest

# placed cells against the plan, threshold-voltage mix and areas of the routed design
cell-figures: $(CELL_FIGURES_DEF)
	python3 scripts/cell_figures.py --def $(CELL_FIGURES_DEF) --lef-dir $(CELL_FIGURES_LEF) | tee build/cell_figures.txt

# the same design with every regular cell made SLVT must fail the SLVT limit
cell-figures-selftest: $(CELL_FIGURES_DEF)
	sed -f tests/cases/slvt_heavy.sed $(CELL_FIGURES_DEF) > build/slvt_heavy.def
	if python3 scripts/cell_figures.py --def build/slvt_heavy.def --lef-dir $(CELL_FIGURES_LEF) > build/slvt_heavy.log; then \
	  cat build/slvt_heavy.log; echo "cell_figures passed an SLVT-heavy design"; exit 1; fi
	grep "FAIL slvt_pct" build/slvt_heavy.log
	@echo "cell_figures fails the SLVT-heavy design, as it must"

# synthesized cells and registers by unit
cells-by-unit: $(SYNTH_UNITS_REPORT)
	python3 scripts/cells_by_unit.py $(SYNTH_UNITS_REPORT) | tee build/cells_by_unit.txt

# a report cut short must fail
cells-by-unit-selftest: $(SYNTH_UNITS_REPORT)
	head -c 3000 $(SYNTH_UNITS_REPORT) > build/cells_by_module_cut.txt
	if python3 scripts/cells_by_unit.py build/cells_by_module_cut.txt > build/cells_by_unit_cut.log; then \
	  cat build/cells_by_unit_cut.log; echo "cells_by_unit passed a report cut short"; exit 1; fi
	grep "CELLS BY UNIT FAIL" build/cells_by_unit_cut.log
	@echo "cells_by_unit fails a report cut short, as it must"

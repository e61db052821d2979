CELL_FIGURES_DEF ?= build/route/final.def
CELL_FIGURES_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_FIGURES_SPARES := flow/spares.tsv
CELL_FIGURES_WORK := $(patsubst %/,%,$(dir $(CELL_FIGURES_DEF)))
CELL_FIGURES = python3 scripts/cell_figures.py --lef-dir $(CELL_FIGURES_LEF) --spares $(CELL_FIGURES_SPARES)

.PHONY: cell-figures cell-figures-selftest cells-by-unit cells-by-unit-selftest

# placed cells against the plan, threshold-voltage mix, areas and spare cells of the routed design
cell-figures: $(CELL_FIGURES_DEF)
	$(CELL_FIGURES) --def $(CELL_FIGURES_DEF) | tee $(CELL_FIGURES_WORK)/cell_figures.txt; exit $${PIPESTATUS[0]}

# The same design with every regular cell made SLVT must fail the SLVT limit, and with one
# listed spare taken out it must fail the spare count.
cell-figures-selftest: $(CELL_FIGURES_DEF)
	sed -f tests/cases/slvt_heavy.sed $(CELL_FIGURES_DEF) > $(CELL_FIGURES_WORK)/slvt_heavy.def
	if $(CELL_FIGURES) --def $(CELL_FIGURES_WORK)/slvt_heavy.def > $(CELL_FIGURES_WORK)/slvt_heavy.log; then \
	  cat $(CELL_FIGURES_WORK)/slvt_heavy.log; echo "cell_figures passed an SLVT-heavy design"; exit 1; fi
	grep "FAIL slvt_pct" $(CELL_FIGURES_WORK)/slvt_heavy.log
	sed -f tests/cases/spare_missing.sed $(CELL_FIGURES_DEF) > $(CELL_FIGURES_WORK)/spare_missing.def
	! cmp -s $(CELL_FIGURES_DEF) $(CELL_FIGURES_WORK)/spare_missing.def
	if $(CELL_FIGURES) --def $(CELL_FIGURES_WORK)/spare_missing.def > $(CELL_FIGURES_WORK)/spare_missing.log; then \
	  cat $(CELL_FIGURES_WORK)/spare_missing.log; echo "cell_figures passed a design without a listed spare"; exit 1; fi
	grep "FAIL spares: 1 listed but not in the layout, such as spare_update_nor2_2" $(CELL_FIGURES_WORK)/spare_missing.log
	@echo "cell_figures fails the SLVT-heavy design and the missing spare, as it must"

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

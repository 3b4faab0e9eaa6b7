#==============================================================================
# power.mk : workload power of the standard cells by component
#==============================================================================

POWER_RUN         ?= $(SIGNOFF_RUN)/power
POWER_ADDED_CELLS ?= build/added_cells
POWER_COMPONENTS  ?= build/power_components
POWER_FAULTY      := $(POWER_COMPONENTS)/faulty

.PHONY: power-components power-components-faulty

power-components:
	@mkdir -p $(POWER_COMPONENTS)
	python3 -B scripts/power_components.py --power $(POWER_RUN) --added $(POWER_ADDED_CELLS) \
	    --report $(POWER_COMPONENTS)/power_components.rpt

#==============================================================================
# Faulty input
#==============================================================================

# The power table with the row of one hold cell taken out must fail, and
# must fail on that cell, not on a file that could not be read.
power-components-faulty:
	@rm -rf $(POWER_FAULTY)
	@mkdir -p $(POWER_FAULTY)/power
	@cell=$$(awk -F'\t' 'NR == 2 { print $$1 }' $(POWER_ADDED_CELLS)/hold_cells.tsv); \
	test -n "$$cell" || { echo "no hold cell in $(POWER_ADDED_CELLS)/hold_cells.tsv"; exit 1; }; \
	cp $(addprefix $(POWER_RUN)/,clocks.log power.log power.tcl unannotated.txt) $(POWER_FAULTY)/power; \
	awk -F'\t' -v cell="$$cell" '$$1 != cell' $(POWER_RUN)/instances.tsv > $(POWER_FAULTY)/power/instances.tsv; \
	test $$(wc -l < $(POWER_FAULTY)/power/instances.tsv) -eq $$(($$(wc -l < $(POWER_RUN)/instances.tsv) - 1)); \
	echo "== power-components without the row of $$cell"; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-components \
	    POWER_RUN=$(POWER_FAULTY)/power POWER_COMPONENTS=$(POWER_FAULTY) > $(POWER_FAULTY)/run.out 2>&1; then \
	    cat $(POWER_FAULTY)/run.out; echo "power-components passed a table without $$cell"; exit 1; fi; \
	grep "^power_components: hold cell $$cell is not among" $(POWER_FAULTY)/run.out || \
	    { cat $(POWER_FAULTY)/run.out; echo "power-components failed, but not on $$cell"; exit 1; }

#==============================================================================
# power.mk : workload power by component, unit, gating group and macro
#==============================================================================

POWER_RUN         ?= $(SIGNOFF_RUN)/power
POWER_ADDED_CELLS ?= build/added_cells
POWER_COMPONENTS  ?= build/power_components
POWER_FAULTY      := $(POWER_COMPONENTS)/faulty

# The breakdown reads a whole sign-off run folder and the netlist of the
# layout that it judged, so both can point at another build.
BREAKDOWN_RUN    ?= $(SIGNOFF_RUN)
BREAKDOWN_LAYOUT ?= $(BUILD)
BREAKDOWN        ?= build/power_breakdown
BREAKDOWN_FAULTY := $(BREAKDOWN)/faulty

.PHONY: power-components power-components-faulty power-breakdown power-breakdown-faulty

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

#==============================================================================
# Breakdown by unit, kind, gating group and macro
#==============================================================================

power-breakdown:
	@mkdir -p $(BREAKDOWN)
	python3 -B scripts/power_breakdown.py --run $(BREAKDOWN_RUN) \
	    --netlist $(BREAKDOWN_LAYOUT)/final/$(DESIGN).v --cases tests/cases \
	    --report $(BREAKDOWN)/power_breakdown.rpt

# Two copies of the run's inputs must each fail on their fault: one without
# the power row of a clock gate, one with that gate's enable activity cut
# short. The gate is the first one without an index in its name.
BREAKDOWN_INPUTS := power/instances.tsv power/clocks.log power/power.log power/power.tcl \
                    power/unannotated.txt activity/activity.tcl activity/run.log report.json

power-breakdown-faulty:
	@rm -rf $(BREAKDOWN_FAULTY)
	@for copy in removed corrupted; do \
	    mkdir -p $(BREAKDOWN_FAULTY)/$$copy/power $(BREAKDOWN_FAULTY)/$$copy/activity; \
	    for file in $(BREAKDOWN_INPUTS); do cp $(BREAKDOWN_RUN)/$$file $(BREAKDOWN_FAULTY)/$$copy/$$file; done; \
	done
	@gate=$$(awk -F'\t' '$$2 ~ /^ICG/ && $$1 !~ /\[/ { print $$1; exit }' $(BREAKDOWN_RUN)/power/instances.tsv); \
	test -n "$$gate" || { echo "no clock gate in $(BREAKDOWN_RUN)/power/instances.tsv"; exit 1; }; \
	awk -F'\t' -v gate="$$gate" '$$1 != gate' $(BREAKDOWN_RUN)/power/instances.tsv \
	    > $(BREAKDOWN_FAULTY)/removed/power/instances.tsv; \
	test $$(wc -l < $(BREAKDOWN_FAULTY)/removed/power/instances.tsv) -eq \
	    $$(($$(wc -l < $(BREAKDOWN_RUN)/power/instances.tsv) - 1)); \
	line=$$(grep -n -F "::so::activity($$gate.ENA)" $(BREAKDOWN_RUN)/activity/activity.tcl | cut -d: -f1); \
	test -n "$$line" || { echo "no activity for $$gate.ENA"; exit 1; }; \
	awk -v line="$$line" 'NR == line { sub(/ [^ ]*}$$/, "}") } { print }' $(BREAKDOWN_RUN)/activity/activity.tcl \
	    > $(BREAKDOWN_FAULTY)/corrupted/activity/activity.tcl; \
	for copy in removed corrupted; do \
	    if [ $$copy = removed ]; then \
	        expected="^power_breakdown: $$gate (.*) of the netlist has no row in the power table$$"; \
	        fault="without the power row of $$gate"; \
	    else \
	        expected="^power_breakdown: .*/activity.tcl:$$line: cannot read"; \
	        fault="with line $$line of activity.tcl ($$gate.ENA) cut short"; \
	    fi; \
	    echo "== power-breakdown $$fault"; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-breakdown \
	        BREAKDOWN_RUN=$(BREAKDOWN_FAULTY)/$$copy BREAKDOWN=$(BREAKDOWN_FAULTY)/$$copy \
	        > $(BREAKDOWN_FAULTY)/$$copy/run.out 2>&1; then \
	        cat $(BREAKDOWN_FAULTY)/$$copy/run.out; echo "power-breakdown passed a run $$fault"; exit 1; fi; \
	    grep "$$expected" $(BREAKDOWN_FAULTY)/$$copy/run.out || \
	        { cat $(BREAKDOWN_FAULTY)/$$copy/run.out; echo "power-breakdown failed, but not on its fault"; exit 1; }; \
	done

#==============================================================================
# eco.mk : functional ECO, patched sources and layout
#==============================================================================

# A functional ECO on the grade's routed database in $(BUILD). Its RTL,
# model and testbench changes stand in eco/ as patches, its sign-off
# configuration as signoff/$(DESIGN)_eco.toml with the exceptions to the
# frozen layout in signoff/$(DESIGN)_eco.frozen.toml. With no patch in eco/,
# nothing here is built by make signoff.
ECO_BUILD := build/eco
ECO_SRC   := $(ECO_BUILD)/src

# Patches in the order they apply. Each holds paths a/DIR/FILE and b/DIR/FILE.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_COPIED  := rtl tb model tests

.PHONY: eco-src eco-synth

#==============================================================================
# Patched copy of the frozen sources
#==============================================================================

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,eco/eco.mk $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	@echo "== eco-src"
	@find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(@D)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(@D) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's@^rtl/@$(@D)/rtl/@' $(FILE_LIST) > $(@D)/files.f
	@touch $@

eco-src: $(ECO_SRC)/done

#==============================================================================
# Synthesis of the patched RTL
#==============================================================================

# The same script and constraints as the frozen synthesis. The copy's file
# list names the patched sources.
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$(ECO_SRC)/files.f $(addprefix $(ECO_SRC)/,$(RTL_NAMES)) tools/synth.tcl $(FLOW_COMMON))

$(ECO_BUILD)/synth/done: $(ECO_BUILD)/synth/inputs.sha
	@echo "== eco synth"
	@rm -rf $(@D)/stages $(@D)/$(DESIGN).v
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime.txt \
	    $(SYNTH) $(@D) $(ECO_SRC)/files.f > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@touch $@

eco-synth: $(ECO_BUILD)/synth/done

#==============================================================================
# Registers that the RTL patch reaches
#==============================================================================

# The frozen and the patched RTL compared signal by signal in Yosys, where
# the equivalence checker stops at the first difference
ECO_MODELS := tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeregfile_64x64.v

$(ECO_BUILD)/compare/inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,flow/eco_compare.py $(FILE_LIST) $(RTL) $(ECO_SRC)/files.f $(addprefix $(ECO_SRC)/,$(RTL_NAMES)) $(ECO_MODELS))

$(ECO_BUILD)/compare/done: $(ECO_BUILD)/compare/inputs.sha
	@echo "== eco compare"
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime.txt \
	    python3 -B flow/eco_compare.py --top $(DESIGN) --frozen $(FILE_LIST) --patched $(ECO_SRC)/files.f \
	    $(addprefix --model ,$(ECO_MODELS)) --work $(@D) --out $(@D)/changed.txt > $(@D)/compare.out 2>&1 || \
	    { tail -20 $(@D)/compare.out; exit 1; }
	@cat $(@D)/compare.out
	@touch $@

#==============================================================================
# Patch
#==============================================================================

# The patched synthesis's logic for the end points that the RTL patch
# reaches, with every net that it takes from the layout proved equal
ECO_SETTINGS = source flow/settings.tcl;
ECO_LIBS    := $(shell echo '$(ECO_SETTINGS) puts [join $$slow_libs]' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_TWINS   := $(shell echo '$(ECO_SETTINGS) foreach {flop twin} $$scan_twins { puts $$flop:$$twin }' | \
                   FLOW_HOME=$(FLOW_HOME) tclsh)

$(ECO_BUILD)/patch/inputs.sha: $(ECO_BUILD)/synth/done $(ECO_BUILD)/compare/done $(BUILD)/final/done FORCE
	$(call stamp,flow/eco_patch.py $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/compare/changed.txt $(BUILD)/final/$(DESIGN).v)

$(ECO_BUILD)/patch/done: $(ECO_BUILD)/patch/inputs.sha
	@echo "== eco patch"
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime.txt \
	    python3 -B flow/eco_patch.py --patched $(ECO_BUILD)/synth/$(DESIGN).v --layout $(BUILD)/final/$(DESIGN).v \
	    --changed $(ECO_BUILD)/compare/changed.txt \
	    $(addprefix --liberty ,$(ECO_LIBS)) --macro-outputs fakeregfile_64x64:rdata_out \
	    $(addprefix --scan-twin ,$(ECO_TWINS)) --tcl $(@D)/patch.tcl --report $(@D)/patch.json \
	    > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log
	@touch $@

#==============================================================================
# Layout stages of the ECO
#==============================================================================

# function: the patch put into the frozen routed database, placed and
# routed; repair: a repair round on its extracted wires; final: the
# database, netlist and GDS
ECO_STAGES := function repair final

eco_function_script := flow/eco_function.tcl
eco_function_in     := $(BUILD)/final
eco_function_input  := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef
eco_function_extra   = flow/eco_common.tcl $(ECO_BUILD)/patch/patch.tcl $(BUILD)/cts/reports/scan_chains.txt flow/extract.tcl
eco_function_env    := ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_CHAINS=$(BUILD)/cts/reports/scan_chains.txt
eco_function_needs  := $(ECO_BUILD)/patch/done $(BUILD)/final/done
eco_function_after   = $(extract_after)
eco_function_threads := 8

# Setup margin of the repair in ps, below the frozen layout's worst slack
ECO_SETUP_MARGIN ?= 0

eco_repair_script   := flow/eco_timing.tcl
eco_repair_env      := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
eco_repair_in       := $(ECO_BUILD)/function
eco_repair_input    := $(ECO_BUILD)/function/$(DESIGN).odb $(ECO_BUILD)/function/$(DESIGN).spef
eco_repair_extra     = flow/eco_common.tcl flow/extract.tcl
eco_repair_needs    := $(ECO_BUILD)/function/done
eco_repair_after     = $(extract_after)
eco_repair_threads  := 8

eco_final_script    := flow/final.tcl
eco_final_in        := $(ECO_BUILD)/repair
eco_final_input     := $(ECO_BUILD)/repair/$(DESIGN).odb $(ECO_BUILD)/repair/$(DESIGN).spef
eco_final_extra     := flow/merge_gds.py
eco_final_needs     := $(ECO_BUILD)/repair/done
eco_final_after      = $(final_after)

define eco_stage
$(ECO_BUILD)/$(1)/inputs.sha: $(eco_$(1)_needs) FORCE
	$$(call stamp,$(FLOW_COMMON) $(eco_$(1)_script) $(eco_$(1)_input) $$(eco_$(1)_extra),$(eco_$(1)_env))

$(ECO_BUILD)/$(1)/done: THREADS := $(or $(eco_$(1)_threads),$(THREADS))
$(ECO_BUILD)/$(1)/done: $(ECO_BUILD)/$(1)/inputs.sha
	@echo "== eco $(1)"
	@rm -rf $$(@D)/reports $$(@D)/steps $$(@D)/$(DESIGN).* $$(@D)/layout.png
	$(eco_$(1)_env) STAGE_IN=$(eco_$(1)_in) STAGE_OUT=$$(@D) STAGE_THREADS=$$(THREADS) \
	    /usr/bin/time -f "%e s, %M kB" -o $$(@D)/runtime.txt \
	    $$(PNR) $(eco_$(1)_script) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	$$(eco_$(1)_after)
	STAGE_OUT=$$(@D) $(OPENROAD) flow/picture.tcl > $$(@D)/picture.log 2>&1
	@touch $$@

eco-$(1): $(ECO_BUILD)/$(1)/done
.PHONY: eco-$(1)
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

eco: $(ECO_BUILD)/final/done
.PHONY: eco eco-patch
eco-patch: $(ECO_BUILD)/patch/done

#==============================================================================
# Equivalence
#==============================================================================

# The ECO's final netlist against the patched RTL, by the equivalence run of
# the tools' make include
eco-equivalence: $(ECO_BUILD)/final/done $(ECO_BUILD)/synth/done
	$(call equivalence_run,$(realpath build)/eco/equivalence,$(addprefix $(ECO_SRC)/,$(RTL_NAMES)),$(ECO_BUILD)/final/$(DESIGN).v,$(ECO_BUILD)/synth/stages)

.PHONY: eco-equivalence

#==============================================================================
# Changes and frozen exceptions
#==============================================================================

# The cells and nets that the ECO changed against the frozen layout. The
# committed exceptions of the ECO's sign-off must be what this writes.
ECO_FROZEN_TOML ?= signoff/$(DESIGN)_eco.frozen.toml

$(ECO_BUILD)/changes/done: $(ECO_BUILD)/final/done $(BUILD)/final/done flow/eco_changes.py
	@mkdir -p $(@D)
	python3 -B flow/eco_changes.py $(BUILD)/final/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def \
	    --report $(@D)/eco_changes.rpt --toml $(@D)/frozen.toml
	@touch $@

eco-changes: $(ECO_BUILD)/changes/done
	cmp $(ECO_BUILD)/changes/frozen.toml $(ECO_FROZEN_TOML) || \
	    { echo "$(ECO_FROZEN_TOML) differs from the ECO's changes: run make eco-frozen-update"; exit 1; }

eco-frozen-update: $(ECO_BUILD)/changes/done
	cp $(ECO_BUILD)/changes/frozen.toml $(ECO_FROZEN_TOML)

.PHONY: eco-changes eco-frozen-update

#==============================================================================
# Own checks on the ECO's layout
#==============================================================================

# The project's checks with the ECO's layout, chains, views and sign-off run
ECO_SIGNOFF    ?= build/signoff/$(DESIGN)_eco
ECO_CHECK_VARS := CHECKS=build/checks_eco CHECK_LAYOUT=$(ECO_BUILD)/final/$(DESIGN).def \
                  CHAIN_RECORD=$(ECO_BUILD)/function/reports/scan_chains.txt \
                  GROUTE_DB=$(ECO_BUILD)/function/$(DESIGN).odb ROUTED_DEF=$(ECO_BUILD)/final/$(DESIGN).def \
                  RESET_FILES=$(ECO_SRC)/files.f ABSTRACT_VIEWS=$(ECO_BUILD)/handoff \
                  ABSTRACT_DEF=$(ECO_BUILD)/final/$(DESIGN).def MARGIN_RUN=$(ECO_SIGNOFF)

#==============================================================================
# Hand-off views of the ECO
#==============================================================================

# As the grade's, from the ECO's final layout and its stitching record.
# make eco-handoff-update commits them in handoff/eco/.
ECO_HANDOFF        := $(ECO_BUILD)/handoff
ECO_HANDOFF_CHAINS := $(ECO_BUILD)/function/reports/scan_chains.txt

$(ECO_HANDOFF)/done: $(ECO_BUILD)/final/done flow/handoff.tcl $(PNR_MODEL_HOOK) $(FLOW_COMMON) constraints/$(DESIGN)_shift.sdc
	@echo "== eco handoff"
	@rm -rf $(@D)
	@mkdir -p $(@D)/reports
	grep -v '^set_driving_cell' constraints/$(DESIGN)_func.sdc > $(@D)/$(DESIGN)_model.sdc
	for view in $(HANDOFF_VIEWS); do \
	    HANDOFF_VIEW=$$view HANDOFF_CHAINS=$(ECO_HANDOFF_CHAINS) HANDOFF_MODEL_HOOK=$(PNR_MODEL_HOOK) \
	    STAGE_IN=$(ECO_BUILD)/final STAGE_OUT=$(@D) \
	        $(PNR) flow/handoff.tcl > $(@D)/$$view.log 2>&1 || { tail -30 $(@D)/$$view.log; exit 1; }; \
	done
	cp $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/final/$(DESIGN).v $(ECO_BUILD)/final/$(DESIGN).spef $(@D)/
	@rm -f $(@D)/$(DESIGN)_model.sdc
	@touch $@

# The LEF and pin list must equal the grade's committed ones.
eco-handoff: $(ECO_HANDOFF)/done
	@failed=""; \
	for view in $(DESIGN).lef $(DESIGN)_pins.txt; do \
	    cmp $(ECO_HANDOFF)/$$view handoff/$$view || failed="$$failed $$view"; \
	done; \
	$(MAKE) --no-print-directory check-abstract $(ECO_CHECK_VARS) || failed="$$failed check-abstract"; \
	$(MAKE) --no-print-directory check-pin-access $(ECO_CHECK_VARS) || failed="$$failed check-pin-access"; \
	if [ -n "$$failed" ]; then echo "make eco-handoff failed:$$failed"; exit 1; fi

eco-handoff-update: $(ECO_HANDOFF)/done
	mkdir -p handoff/eco
	cp $(addprefix $(ECO_HANDOFF)/,$(HANDOFF_KEPT)) handoff/eco/

.PHONY: eco-handoff eco-handoff-update

#==============================================================================
# Sign-off of the ECO
#==============================================================================

# The sign-off command on the ECO's configuration, then the project's own
# checks on the ECO's layout, as the grade's are run, and the ECO's own
# change list. Each part runs whatever the others give.
eco-signoff: $(ECO_BUILD)/final/done $(ECO_HANDOFF)/done
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco.toml -D eco=$(ECO_BUILD) -D frozen=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory power-sources POWER_DEF=$(ECO_BUILD)/final/$(DESIGN).def || failed="$$failed power-sources"; \
	$(MAKE) --no-print-directory eco-changes || failed="$$failed eco-changes"; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed eco-handoff"; \
	$(MAKE) --no-print-directory clock-pin-timing CLOCK_PIN_DESIGN=$(ECO_BUILD)/final/$(DESIGN).v \
	    CLOCK_PIN_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef CLOCK_PIN_WORK=build/clock_pins_eco || failed="$$failed clock-pin-timing"; \
	$(MAKE) --no-print-directory check-hold-margin $(ECO_CHECK_VARS) || failed="$$failed check-hold-margin"; \
	$(MAKE) --no-print-directory check-setup-margin $(ECO_CHECK_VARS) || failed="$$failed check-setup-margin"; \
	$(MAKE) --no-print-directory eco-changes-faulty || failed="$$failed eco-changes-faulty"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed:$$failed"; exit 1; fi

.PHONY: eco-signoff

# The change list fails on a layout whose power grid moved: one stripe of
# the ECO's DEF shifted
eco-changes-faulty: $(ECO_BUILD)/final/done
	@mkdir -p build/checks_eco/faulty
	awk '/^SPECIALNETS/ {grid = 1} grid && /ROUTED/ && !moved {sub(/\( [0-9]+ /, "( 12345 "); moved = 1} {print}' \
	    $(ECO_BUILD)/final/$(DESIGN).def > build/checks_eco/faulty/grid.def
	! python3 -B flow/eco_changes.py $(BUILD)/final/$(DESIGN).def build/checks_eco/faulty/grid.def \
	    --report build/checks_eco/faulty/changes.rpt --toml build/checks_eco/faulty/frozen.toml
	@echo "eco-changes-faulty: the moved stripe failed the change list, as it must"

.PHONY: eco-changes-faulty

#==============================================================================
# Power by component
#==============================================================================

# The standard cells' workload power of the ECO's layout by component, as
# make power-components gives it for the grade, after make eco-signoff
ECO_ADDED := build/added_cells_eco

eco-power-components: $(ECO_BUILD)/final/done
	@mkdir -p $(ECO_ADDED)
	ADDED_DEF=$(ECO_BUILD)/final/$(DESIGN).def ADDED_SPEF=$(ECO_BUILD)/final/$(DESIGN).spef \
	ADDED_POWER_SPEF=$(ECO_SIGNOFF)/parasitics/TT.spef ADDED_ACTIVITY=$(ECO_SIGNOFF)/activity/activity.tcl \
	ADDED_OUT=$(ECO_ADDED) $(OPENROAD) -threads $(THREADS) scripts/count_added_cells.tcl > $(ECO_ADDED)/measure.log 2>&1 || \
	    { tail -20 $(ECO_ADDED)/measure.log; exit 1; }
	$(MAKE) --no-print-directory power-components POWER_RUN=$(ECO_SIGNOFF)/power POWER_ADDED_CELLS=$(ECO_ADDED) \
	    POWER_COMPONENTS=build/power_components_eco

.PHONY: eco-power-components
